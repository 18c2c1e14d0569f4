Interface of the edge particle measurer
=======================================

The chip sits between a 1024-pixel monochrome sensor and the host FPGA. It takes one 10-bit
pixel per cycle of the sensor's pixel clock, finds edges to 1/8 pixel, links them into contours
and sends the host one record per contour that holds a strong edge pixel. The host configures it
over SPI and starts the memory self-test over JTAG. This page is what a user sees at the pins and
registers, and it is written so that a testbench can be built from it alone.

Ports
-----

All signal pins are 3.3 V pads with a 1.2 V core. Outputs drive a 10 pF board load.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Function
   * - ``pclk``
     - in
     - west
     - Pixel clock, 100 MHz. All pixel and result timing refers to it.
   * - ``pix_data[9:0]``
     - in
     - west
     - Pixel value, sampled on the rising edge of ``pclk``.
   * - ``pix_lv``
     - in
     - west
     - Line valid. High for the 1024 pixels of a line.
   * - ``pix_fv``
     - in
     - west
     - Frame valid. High from before the first line to after the last.
   * - ``rclk``
     - out
     - east
     - Result clock, ``pclk`` forwarded from the clock trunk.
   * - ``res_valid``
     - out
     - east
     - A result word is offered.
   * - ``res_ready``
     - in
     - east
     - The host accepts a word.
   * - ``res_data[15:0]``
     - out
     - east (7:0), north (15:8)
     - Result word.
   * - ``sclk``
     - in
     - south
     - SPI clock, up to 25 MHz, free-running.
   * - ``spi_cs_n``
     - in
     - south
     - SPI chip select, active low.
   * - ``spi_mosi``
     - in
     - south
     - SPI data in.
   * - ``spi_miso``
     - out
     - south
     - SPI data out.
   * - ``tck``
     - in
     - south
     - JTAG clock, up to 20 MHz.
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - south
     - JTAG mode select and data in.
   * - ``jtag_tdo``
     - out
     - south
     - JTAG data out.
   * - ``trst_n``
     - in
     - south
     - JTAG reset, active low.
   * - ``rst_n``
     - in
     - south
     - Chip reset, active low.
   * - ``test_mode``
     - in
     - south
     - Production test. Held low in the application.

Sensor input
------------

A line is 1024 pixels with ``pix_lv`` high, followed by at least 256 cycles with ``pix_lv`` low, so
the line period is at least 1,280 cycles. Lines count only while ``pix_fv`` is high. A frame holds 3
to 1024 lines. A line with another number of pixels sets the line-length flag. A short line is
completed with zero pixels and a long one is cut at 1024 pixels. A line that starts less than 1,224
cycles after the start of the last line taken, or beyond the 1024th, is skipped and sets the
line-length flag too. A skipped line does not restart the count. Inputs are sampled on the rising
edge of ``pclk`` and must be valid from 4.5 ns after an edge of ``pclk`` at the pin until 1.0 ns
after the next one.

A frame is accepted at the rising edge of ``pix_fv`` when all of these hold: the chip has finished
its initialization after reset or after a self-test run, the previous frame's results are
complete (its trailer is in the result queue), ``CTRL.enable`` is set, no self-test run is active
and the result queue has room for a header and a trailer. Otherwise the whole frame is ignored,
counted in ``IGNORED`` and flagged in ``STICKY``.

The chip links the last two rows and closes every open contour after the frame ends, so it needs a
vertical blanking between the fall of ``pix_fv`` and the next rise. With a ready host this is
2,600 cycles plus 8 cycles for each reported contour and 4 for each unreported contour that is
open when ``pix_fv`` falls. A blanking of 4,096 cycles therefore covers 187 open reported contours,
and the most that the 256 labels allow (256 reported contours) needs 4,650 cycles. A frame that
starts sooner is ignored unless the end processing has already finished.

Edge detection
--------------

The chip computes, for every pixel of the frame except the first and last row and column, the
Sobel gradient ``Gx``, ``Gy`` and the magnitude ``m = |Gx| + |Gy|`` (13 bits). The direction
sector uses ``ax = |Gx|`` and ``ay = |Gy|``:

.. list-table::
   :header-rows: 1

   * - Condition (first that holds)
     - Sector
     - Step ``d``
   * - ``12 ay <= 5 ax``
     - 0
     - (1, 0)
   * - ``12 ax <= 5 ay``
     - 2
     - (0, 1)
   * - ``Gx`` and ``Gy`` of the same sign
     - 1
     - (1, 1)
   * - otherwise
     - 3
     - (-1, 1)

Here ``x`` grows to the right and ``y`` downward. ``Gx`` is the right column minus the left column
with weights 1, 2, 1, and ``Gy`` the lower row minus the upper row. With ``m-`` and ``m+`` the
magnitudes one step before and after the pixel along ``d`` (0 outside the frame's inner area), a
pixel is an edge when ``m >= T_LO``, ``m > m-`` and ``m >= m+``, and a strong edge when also
``m >= T_HI``.

The sub-pixel offset of an edge comes from a parabola through the three magnitudes. With
``n = m+ - m-`` and ``den = 2 m - m- - m+``, the offset in eighths of a pixel is
``sign(n) * floor((8 |n| + den) / (2 den))``, which lies in -4 to 4, and it is applied along
``d``. The edge point is ``X8 = 8 x + dx``, ``Y8 = 8 y + dy`` in eighths of a pixel.

Contours and records
--------------------

A contour is a set of edge pixels connected through their eight neighbours. It is reported when
it holds at least one strong edge pixel. Other contours vanish without a count.

For each of 12 angles ``t_k = k * 180 / 12`` degrees (k = 0 to 11) the chip keeps the minimum and maximum
projection of the contour's points, ``p_k = (X8 C_k + Y8 S_k + 8192) >> 14`` (arithmetic
shift), where ``C_k`` and ``S_k`` are ``16384 cos t_k`` and ``16384 sin t_k`` rounded half away
from zero. The width at angle ``k`` is ``max_k - min_k``. The maximum Feret diameter is the
largest width and the minimum Feret diameter the smallest, each with the lowest ``k`` that gives
it. The bounding box holds the smallest and largest ``x`` and ``y`` of the contour's edge pixels,
not of the sub-pixel points. The edge count saturates at 65,535.

Result stream
-------------

A word is transferred on a rising edge of ``rclk`` at which ``res_valid`` and ``res_ready`` are
both high at the pins. The chip holds ``res_valid`` and ``res_data`` until the transfer. The host
may change ``res_ready`` from 1.0 ns after an ``rclk`` edge and must have it stable 4.5 ns after
that edge, and it samples ``res_data`` on the next ``rclk`` edge.

Each accepted frame gives a header, its records and a trailer, in that order. The order of the
records within a frame is free. The header is queued within a few cycles of the frame's acceptance
(the rising edge of ``pix_fv`` that the chip accepts), before any record of the frame. Room for the
header and the trailer is checked at the acceptance.

.. list-table::
   :header-rows: 1

   * - Item
     - Words
     - Content
   * - Header
     - 1
     - ``{4'h8, frame[11:0]}``, the number of frames accepted before it since reset, modulo
       4096 (``FRAMES`` counts the same frames, and ``CTRL.clear`` clears it too)
   * - Record
     - 8
     - ``{4'h1, 4'h0, max_angle[3:0], min_angle[3:0]}``, Feret maximum, Feret minimum,
       ``xmin``, ``xmax``, ``ymin``, ``ymax`` (10 bits each, upper bits 0), edge count
   * - Trailer
     - 4
     - ``{4'hF, frame[11:0]}``, records sent, records dropped, flags

Feret diameters are in eighths of a pixel. Trailer flags:

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - The frame was aborted by a self-test run.
   * - 1
     - A label was not available for a new contour (edge pixels were left out).
   * - 2
     - A line held more than 32 merges (two contours may be reported apart).
   * - 3
     - A line's work was not retired within 1,280 cycles of its start, or before the next line
       started. The rows linked after the frame ends count as lines.
   * - 4
     - Records were dropped.
   * - 5
     - A line had another length than 1024 pixels.

The result queue holds 64 words, and the output stage (the output register and two prefetch
registers) holds three more. Room for a record, or for a frame's header and trailer, is counted in
the 64 words of the queue. A closed contour reserves room for its record and for a trailer when its
record is read. Without room it waits while the host takes a word in every cycle. After a
cycle in which the host took no word, the next closed contour is read at once and, if it is
reported, dropped whole and counted. A host that holds ``res_ready`` low therefore loses whole
records and never a header or a trailer. While a self-test run is active ``res_valid`` is low.
Words already queued stay queued and are sent after the run.

SPI register port
-----------------

The port is SPI mode 0. A transfer is 24 bits, most significant bit first, framed by
``spi_cs_n`` low. Between transfers ``spi_cs_n`` must be high at one rising edge of ``sclk`` or
more. ``spi_mosi`` is sampled on the rising edge of ``sclk``. Bit 23 is 1 for a
write and 0 for a read, bits 22 to 16 are the address and bits 15 to 0 the write data. On a read,
``spi_miso`` changes after a rising edge of ``sclk`` and carries data bit 15 after the eighth
rising edge and the next bit after each next edge, so the host samples bits 15 to 0 on the rising
edges 9 to 24. A transfer with fewer than 24 bits has no effect. ``spi_miso`` is low outside a
read. The port needs a free-running ``sclk``, because status reaches it through a handshake.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x5045
     - Identification
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0001
     - Bit 0 accept frames. Bit 1 clear counters (write 1; reads 0)
   * - 0x02
     - ``T_LO``
     - RW
     - 200
     - Low threshold, bits 12:0
   * - 0x03
     - ``T_HI``
     - RW
     - 600
     - High threshold, bits 12:0
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - Bit 0 initialized (low from ``rst_n`` or the start of a self-test run until the tables are
       ready), bit 1 frame active, bit 2 self-test active
   * - 0x05
     - ``STICKY``
     - RW1C
     - 0
     - Bit 0 label exhausted, bit 1 merge overrun, bit 2 line overrun, bit 3 frame ignored,
       bit 4 record dropped, bit 5 line length error
   * - 0x06
     - ``LINE_MAX``
     - RO
     - 0
     - Longest line work in ``pclk`` cycles since the last clear
   * - 0x07
     - ``FREE_LOW``
     - RO
     - 256
     - Lowest number of free labels since the last clear, counted while the tables are initialized
   * - 0x08
     - ``IGNORED``
     - RO
     - 0
     - Frames ignored or aborted
   * - 0x09
     - ``DROPPED``
     - RO
     - 0
     - Records dropped
   * - 0x0A
     - ``UNLABELED``
     - RO
     - 0
     - Edge pixels left without a label
   * - 0x0B
     - ``FRAMES``
     - RO
     - 0
     - Frames accepted
   * - 0x0C
     - ``RECORDS``
     - RO
     - 0
     - Records sent

Counters are 16 bits and saturate. ``CTRL.clear`` and ``rst_n`` clear them, ``LINE_MAX`` and
``FREE_LOW`` too. Unused addresses, and the bits that a register does not list (``CTRL`` above
bit 1, ``T_LO`` and ``T_HI`` above bit 12), read 0 and ignore writes. Writes to read-only registers
are ignored. ``CTRL.enable`` is sampled at each rising edge of ``pix_fv``. ``T_LO`` and ``T_HI``
take effect at the next accepted frame start, so a write during a frame does not change that frame.
Status and counters are copied to the SPI clock domain continuously and a read shows them a few
``sclk`` cycles late. A sticky bit that is set by an event in the cycle in which it is cleared
stays set.

``LINE_MAX`` is the number of ``pclk`` cycles from the start of a line's linking to the moment at
which all the work of that line, including the row-end write-back and the reads of the contours
that it closed, has been retired. A line whose work runs past 1,280 cycles sets the line overrun
flag. When a line's work is still running as the next line starts, ``LINE_MAX`` records the cycles
up to that start.

The record path reads a closed contour every three cycles until the result queue's room is
committed, and then at the host's pace of one record every eight cycles. The line budget's 64 label
changes are the new labels and unions of one row. The contours that a line closes are not part of
that count, and the design retires a line within 1,280 cycles only while the line closes at most 36
reported contours, with a ready host. A line that closes more, which the budget allows (a row of 37
or more new labels whose contours all end on the next line, for instance), sets the line overrun
flag, and ``LINE_MAX`` reads 1,280 at a 1,280-cycle line period. Every record stays exact. Such a
line misses the throughput target of the requirements.

The rows linked after the frame ends are timed as lines too, and the last of them, which closes
the contours that the frame's last rows leave, has no next line to cut it. A frame whose last rows
leave 60 reported contours therefore sets trailer bit 3 and ``STICKY`` bit 2 (36 do not) and
``LINE_MAX`` reads more than 1,280, although no sensor line overran. The bound of 1,280 on
``LINE_MAX`` holds for sensor lines.

JTAG test access port
---------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads ``0101``.
``jtag_tdo`` changes shortly after the rising edge of ``tck`` and carries the bit that an IEEE 1149.1
TAP would show from the falling edge, so a host that samples on the rising edge reads the same
bits. It is low outside the Shift-IR and Shift-DR states.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``0001``
     - ``IDCODE`` (after reset)
     - 32 bits, 0x1C0A7001
   * - ``1111``
     - ``BYPASS``
     - 1 bit
   * - ``1000``
     - ``BIST_CTRL``
     - 1 bit, the self-test request. Capture-DR loads the request as last written.
   * - ``1001``
     - ``BIST_STATUS``
     - 16 bits, read only
   * - others
     - ``BYPASS``
     - 1 bit

``BIST_STATUS`` bits: 0 done, 1 busy, 2 to 13 the fail flag of each memory (2 row buffer 0,
3 row buffer 1, 4 parent table, 5 to 10 record memories 0 to 5, 13 descriptor memory), 14 all
passed (done and no fail flag). Bits 11 and 12 read 0.

Memory self-test
----------------

A run tests all ten memories in parallel with the March C- algorithm, both ports of each two-port
memory. It is started by an Update-DR of ``BIST_CTRL`` with a 1 while the request was 0. The
request is a level. Clearing it aborts a run. Writing 1 again while it is 1 starts nothing.
``BIST_STATUS`` shows done only when the pixel clock domain has acknowledged the present request,
so a stale done from an earlier run is never shown. It shows busy while the request is set and not
yet done, or while the acknowledge of an earlier request is still high, and neither done nor busy
when idle. A run takes about 20,500 ``pclk`` cycles and must end within 50,000.

The TAP acts only on rising edges of ``tck``, and a host may stop ``tck`` low between scans. The
TAP loads the request bit at the rising edge that leaves Update-DR and passes it to the pixel
domain at the next rising edge, so after writing ``BIST_CTRL`` the host gives at least one
``tck`` cycle, in Run-Test/Idle for instance, before it stops ``tck``; if it stops ``tck`` at the
first of those edges, the request waits in the TAP until ``tck`` runs again. Once passed on, a run
needs no ``tck``, and done and the fail flags reach ``BIST_STATUS`` through a two-stage
synchronizer on ``tck`` when it runs again. A request written while the acknowledge of an earlier
one is still high, as when the request is cleared and set again with ``pclk`` stopped, waits in
the TAP until the TAP has seen the acknowledge fall, which takes four rising edges of ``tck``
after it falls; a host that polls ``BIST_STATUS`` until done gives them.

A run is a state of the pixel clock domain. A self-test run that starts after a frame is accepted
and before its trailer is queued drops the frame. The frame's header is sent, then a trailer with
the aborted flag once the run is over, and the frame is counted once in ``IGNORED`` and flagged in
``STICKY`` bit 3. ``res_valid`` stays low during the run. After the run the chip initializes its
tables again, which takes about 260 cycles, before it accepts a frame. ``pclk`` must run during a
run.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum low time
     - Release
   * - ``rst_n``
     - Pixel and SPI clock domains
     - 200 ns
     - Asserted at once, released by two-stage synchronizers in each domain
   * - ``trst_n``
     - TAP
     - 100 ns
     - Asserted at once, released by a synchronizer on ``tck``

While ``rst_n`` is low, ``res_valid`` and ``spi_miso`` are low and no pixel, SPI transfer or
result word is taken. After it rises the chip initializes for about 260 ``pclk`` cycles
(``STATUS.initialized`` then rises) and ignores frames that start earlier. A frame whose ``pix_fv``
is already high when the pixel domain leaves reset is ignored too. Each such frame is counted in
``IGNORED`` and flagged in ``STICKY`` bit 3. The SPI domain leaves reset at the second rising edge
of ``sclk`` after ``rst_n`` rises. A transfer is served only if ``spi_cs_n`` was high at a rising
edge of ``sclk`` after that, so a transfer that was already
selected when the reset ended, or that starts in the first ``sclk`` cycle after it, is ignored
whole, and the next one is served. ``rst_n`` alone leaves the TAP as it is. If a
self-test run was active, it is aborted, and the TAP shows busy until the host clears the
request, because the pixel side acts only on a new rising edge of the request and waits three
cycles after its own reset before it looks at it. ``trst_n`` alone, or five ``tck`` cycles with
``jtag_tms`` high, puts the TAP into Test-Logic-Reset with ``IDCODE`` selected and clears the
request, which aborts a self-test run but leaves frames and registers as they are. A
configuration write that is crossing into the pixel domain when either domain is reset is either
applied whole or not at all.

``pclk`` may stand through ``rst_n`` and after it, as with a sensor that starts its clock only
once it is configured. The pixel domain then stays in reset until the second rising edge of
``pclk``, while the SPI domain leaves reset with ``sclk`` and serves transfers. The SPI side sends
the first configuration write made in that time at once, and the pixel domain applies it within a
few ``pclk`` cycles of leaving reset. The SPI side holds each later write until the pixel side has
acknowledged the first, which needs ``pclk`` and then two to three ``sclk`` periods, and then sends
the held writes together. With ``sclk`` at 2 MHz or faster every such write holds for the first
frame that the chip accepts. At a slower ``sclk`` the writes after the first are applied within
three ``sclk`` periods and a few ``pclk`` cycles of the pixel domain leaving reset.

Production test
---------------

With ``test_mode`` high the scan chains are reached through the pixel and result pins.

.. list-table::
   :header-rows: 1

   * - Function
     - Pins
   * - Scan inputs of chains 0 to 7
     - ``pix_data[7:0]``
   * - Scan enable
     - ``pix_data[8]``
   * - Scan outputs of chains 0 to 7
     - ``res_data[7:0]``

``res_data[15:8]`` and ``res_valid`` are low in test mode. The chains are listed with their
lengths and order in the Test-pin map, which is generated from the routed netlist.

Edge particle measurer: specification and plan
==============================================

``pem_chip`` measures particles in the image of a 1024-pixel monochrome sensor for a
high-magnification particle shape analyzer. It takes one 10-bit pixel per cycle of the sensor's
100 MHz pixel clock, finds edges to 1/8 pixel, links them into contours and sends the host FPGA
one record per contour: the maximum and minimum Feret diameters with their angles, the bounding
box and the edge count. It is a full IHP SG13G2 chip with 64 pads and ten SRAM macros in one flat level. The plan
sized it at about 30,000 standard cells with 16 projection lanes. The first synthesis gave
68,620 cells at 16 lanes, so the lane count was set to 12, the nearest to the plan's size that
the specification allows (see the synthesis record in runs/).

What the pins and registers show is specified in the Interface of the edge particle measurer.
This document is the design: units, memories, clocks, test, floorplan, power and the budgets
behind them. The review findings and their fixes are in the Design review table.

Pipeline
--------

Every unit runs on ``pclk`` and takes one pixel per cycle without a stall, because the sensor
cannot be held. A line is 1024 pixels in a line period of at least 1,280 cycles.

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
     - State
   * - Front end
     - Pixel input, frame acceptance, 3x3 Sobel, 13-bit magnitude, four sectors, non-maximum
       suppression, hysteresis classes
     - Two pixel rows, two magnitude rows and the sector row in the row buffers
   * - Interpolator
     - Parabolic fit across the edge, rounded to 1/8 pixel
     - Pipelined restoring divider
   * - Linker
     - Raster-order union-find with 8-connectivity, label allocation and release, contour close
     - Label row, parent table, union map, free and seen vectors
   * - Record path
     - Twelve projection lanes in six tiles, the descriptor, merges of records
     - Seven 256x64 record and descriptor macros, run registers, write queue
   * - Finalizer
     - Feret widths, maximum and minimum over the lanes, strong test, result stream
     - Reduction chain through the tiles, 64-word result queue with a three-word output stage

Edges are found two rows behind the input. The Sobel window of row ``y - 1`` is complete when
row ``y`` arrives, and its non-maximum suppression needs the magnitudes of the rows around it,
so a row is linked while the row two below it streams in. The front end sends the linker one
beat per column of each linked row with the edge class, the sub-pixel offset and the label of the
row above, six columns ahead. The linker returns each column's label ten cycles after the beat, and
the front end writes it into the label row.

Linker
~~~~~~

Labels are 8 bits, 256 in all. The neighbours in raster order are left, up-left, up and up-right.
At most two distinct roots meet at one pixel, so a pixel causes at most one union. The survivor of
a union is the label of the open run, or the resolved upper label when no run is open.

- Upper labels come from the label row and are looked up in the parent table ahead of their
  pixel. The table's read is registered, and a read whose address matches that cycle's write is
  bypassed.
- The union map holds the row's unions, at most 32, and is kept flat: joining A to B also
  redirects every entry that points to A. Every looked-up label passes through it.
- Two loops close in one cycle. The pixel's decision uses the label decided in the cycle before,
  and a union decided at pixel ``x`` replaces A by B in the upper labels already resolved for
  pixels ``x + 1`` and ``x + 2``. Both are a compare and a select on registered labels.
- At the row end the union map is written into the parent table, one write per union, so every
  stored label is one hop from its root.
- Each label has a seen bit for the row. At the row end a root that was not seen closes and is
  queued for the finalizer, and a non-root that was not seen is freed at once. A closed root is
  freed after the finalizer has read it in every tile.
- An allocated label has its parent entry written to itself, so a label freed as a non-root never
  brings its old parent into a new contour.
- With no free label, a new edge pixel stays unlabeled and a sticky flag and a counter record it.
  A 33rd union in one line is dropped and the line's overrun flag is set.

Record path
~~~~~~~~~~~

Every lane sees the same points and label events, so the seven record and descriptor macros are accessed in
lockstep at one address by one scheduler next to the linker. A narrow event bus (operation,
label, position and offset) goes out to the tiles with a register stage every few tiles, and the
64-bit buses stay inside each tile.

- A run is a stretch of one label along a row. Its record is kept in the tile registers, folded
  with each point. A run costs a read when it opens and a write when it closes.
- A 256-bit record-valid vector is cleared when a label is allocated, so a new label reads the
  empty record, never an old contour's or the power-up contents.
- A merge of root A into the open run's root B reads A and folds it into B's run registers within
  six cycles of the merging pixel at the farthest tile. Merge reads take the port first, then run
  writes, then finalizer reads.
- A read of label L takes a queued write of L instead of the macro, and also the open or closing
  run of L and a merge result not yet written.
- The finalizer reads a closed root once in every tile. A reduction chain through the tiles
  carries the running maximum and minimum width with its lane index.

Frames
~~~~~~

When ``pix_fv`` falls the two rows still inside the pipeline are linked with border rows below
them, then a final pass in which nothing is seen closes every open contour, and the trailer follows
the records. A frame is accepted only once the previous trailer is queued and every label is free,
so the vertical blanking that the interface asks for is set by this end processing:

- The border rows start 1,280 and 2,560 cycles after the start of the last sensor line. The front
  end ends the frame 1,048 cycles after the second and then waits a guard of 15 cycles. ``pix_fv``
  falls 1,024 cycles after the last line's start at the earliest, which leaves about 2,600 cycles.
- The contours that the frame's last rows leave close when the last border row ends. The finalizer
  reads them every three cycles until the result queue's room is committed and then at the host's
  pace of one record (8 words) every eight cycles, and a contour that is not reported costs a read
  of about three cycles.
- The trailer is queued after the last read.

The interface therefore asks for 2,600 cycles plus 8 for each reported contour and 4 for each
unreported one that is open when ``pix_fv`` falls. All 256 labels in reported contours, which four
rows of 64 new labels reach inside the line budget, need 4,650 cycles. A frame that starts sooner,
during initialization or during a self-test run is ignored and counted. Every label is free at each
accepted frame start.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - Row buffer 0
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - Two pixel rows, the sector row, magnitude MSBs
   * - Row buffer 1
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - Two magnitude rows, the label row
   * - Parent table
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - Parent label of each label
   * - Record 0 to 5
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Minimum and maximum projection of two lanes
   * - Descriptor
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Bounding box, edge count, strong flag

The two-port macros read on port A and write on port B. They do not resolve a read and a write of
one address in one cycle, so the design never relies on it. Every macro sits behind a wrapper
that registers its read data at the pin edge with no logic in between, ties ``A_DLY`` and
``B_DLY`` to 1, and holds the self-test collar.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``pclk``
     - Pad ``pclk``
     - 10 ns (40 ns in shift and TAP modes)
     - Pipeline, record path, result port, self-test sequencer and collars
   * - ``rclk``
     - Output ``rclk``, from the ``pclk`` trunk
     - as ``pclk``
     - Forwarded result clock
   * - ``sclk``
     - Pad ``sclk``
     - 40 ns
     - SPI port and register file
   * - ``tck``
     - Pad ``tck``
     - 50 ns
     - TAP

The three input clocks are asynchronous to each other. Configuration written over SPI reaches
``pclk`` through a request and acknowledge handshake. The thresholds take effect at the next
accepted frame start, and the enable bit is sampled at each rising edge of ``pix_fv``.
Status and counters go back to ``sclk`` through a second handshake. The self-test request crosses
from ``tck`` as a level through a two-stage synchronizer, and its acknowledge and done return the
same way.

``rst_n`` clears the pixel and SPI domains and ``trst_n`` the TAP. Each is asserted at once and
released through a two-stage synchronizer in each domain that it clears. In test mode the
synchronizers are bypassed so that the pin controls the reset.

Clock trees
~~~~~~~~~~~

The ``pclk`` root buffer stands at the core's west edge beside the ``pclk`` pad. ``rclk`` leaves
from its output: a feed buffer at the core's centre drives the ``rclk`` take-off buffer beside
the ``rclk`` pad on the east side. Behind the root, nine delay buffers hold everything else
1.2 ns back, and the trunk then splits at the core's centre into the register tree and an SRAM
branch of its own that serves the 26 clock pins of the ten macros. Both are built in clusters of
at most eight sinks, the kit's fanout limit, the gated trees of the SPI and status clock gates
first so that the root's tree balances against them. One delay buffer on the branch that comes
out later sets the SRAM pins ahead of the flip-flops. The leaves of the fenced result registers
would get a buffer ahead of them if their mean arrival came more than 0.08 ns before the tree's;
on the layout below it came 0.005 ns before, and none was needed.
``sclk`` and ``tck`` get trees of their own from their pads; each lockup latch hangs on the clock
net of the flip-flop before it, whose last bit it holds.

On the layout of commit e5dfe08 at the slow corner (the project's clock check): the registers are
clocked 2.972 to 3.173 ns after the ``pclk`` pin, 3.048 ns on average; the SRAM pins 2.624 to
2.707 ns, 0.403 ns ahead of the registers on average; the insertion is therefore 3.173 ns and the
skew 0.550 ns, against 3.5 ns and 0.6 ns. ``rclk`` reaches its pad's input 0.829 ns after the
``pclk`` pin.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - Scan enable
     - Self-test
     - ``pclk``
   * - func
     - 0
     - free
     - idle
     - 10 ns
   * - shift
     - 1
     - 1
     - idle
     - 40 ns
   * - capture
     - 1
     - 0
     - idle
     - 10 ns
   * - mbist
     - 0
     - free
     - running
     - 10 ns
   * - tap
     - 1
     - 0
     - idle
     - 40 ns

Every mode's constraints define all four clocks. The modes differ in the period of ``pclk`` and
in case analysis on ``test_mode`` and, in test modes, on the scan enable pin ``pix_data[8]``.
The self-test state is a register and gets no case value, so its scan path and its paths into the
macros are timed in every mode.

- Scan: eight chains over every ``pclk`` and ``sclk`` flip-flop, balanced within 2% and ordered
  by placement, with a lockup latch wherever a chain passes between the two domains. The TAP is
  not on the chains, and no chain ends on a synchronizer's first stage. Clock gates take the scan
  enable on their test input.
- Memory self-test: one March C- sequencer broadcasts a narrow command to a collar at each macro.
  The collar drives the macro's test port, compares the read data and keeps a sticky fail bit. All
  macros run in parallel, port A and then port B of the two-port ones. A fault run holds one read
  data bit in a set of memories and checks that exactly their fail bits are set after the run.

Floorplan
---------

The data flow runs west to east. The row buffers sit in the west column next to the pixel pads,
with their pin edges facing a logic band between them that holds the gradient unit and the
interpolator. The linker sits at the east end of that band, and the parent table lies in the west
column below the lower row buffer with its pin edge toward the linker. The record tiles form a
column along the east side, each macro with its two lanes in a strip below its pin edge, and the
event bus runs up the column's west side. The descriptor macro tops the column next to the
finalizer and the north-east result pads. The SPI port, TAP and self-test sequencer sit at the
south, near their pads. No macro is turned by 90 degrees.

The cells between the ``res_ready`` pad and the first flip-flops behind it (the 16 output
registers, the output state and the FIFO read pointer, 69 cells with 21 flip-flops) are fenced in
a 30 x 151 um region at the top of the result channel, beside the ``res_ready`` pad, so that the
host's ready reaches them over tens of microns rather than the 1.5 mm that the result pads span.
The rest of the channel holds repeaters only. The macros' keep-out is 10 um in x and 3 um in y;
the 3 um keep the p-well between a row's n-well and a macro's over the 1.8 um of rule NW.b1.

Die and core
~~~~~~~~~~~~

The plan's estimate was a core of 1,912 um from 1.4245 mm2 of macros at 16 lanes and 0.55 mm2 of
cells. At 12 lanes the ten macros take 1,238,119 um2 (two 685.49 x 385.37 um row buffers, one
419.95 x 136.97 um parent table and seven 784.48 x 118.78 um record and descriptor macros), and
the synthesized netlist has 862,929 um2 of cells. The floorplan script fixes the outline from
these measured areas, ``core side = sqrt((macro area + cell area) / 0.54)``, which gives a core of
1,972.8 um. The pads stand outside the core ring, 180 um deep, with bond pads and the seal ring
outside them, so the die is 2,682 um on a side (floorplan report of the layout at commit
58775c4). Utilization is 54.0% at the floorplan and about
58% after placement, when scan flip-flops and repair buffers have been added.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit fb163d8, after the record path changes that the first placement and
the workload run called for, and the outline above is fixed from that netlist. A later RTL change
needs a reason from a sign-off report, a review or a failing test. One change followed, at commit
23f1149: the result port queues a frame's header at its acceptance and counts a self-test run
that drops an open frame (design review table, P8 and P9), which moved the cell count by less
than 0.1%.

Power grid
~~~~~~~~~~

Power enters at the 12 core supply pads. A core ring and a mesh of TopMetal1 (vertical) and
TopMetal2 (horizontal) stripes feed the Metal1 rails. Over the SRAMs, Metal5 stripes cross the
macros' Metal4 supply pins and TopMetal1 runs above them. Signals use Metal1 to Metal5. The static
drop is judged from the pad pins.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - Cells
     - about 30,000 at 16 lanes in the plan
     - Lane count set from the first synthesis
   * - ``pclk`` insertion
     - 3.5 ns to every flip-flop and SRAM clock pin
     - Slow corner, measured by the project's clock check
   * - ``pclk`` skew
     - 0.6 ns, SRAM clock pins included
     - Slow corner
   * - Hold buffers
     - under 8% of cell area
     - Every mode
   * - IR drop
     - 1.6% of 1.2 V at the workload's power
     - Static drop scales with current, so 2% at 1.25 times the power is 1.6% at the power
   * - Self-test
     - under 50,000 ``pclk`` cycles
     - March C- is 10 operations a word: 2 x 10 x 1024 = 20,480 cycles for the two-port row
       buffers, plus the request's synchronizer and the sequencer's start and end
   * - Line
     - 1,280 cycles with 64 label changes (new labels and unions in one row) and 32 merges
     - Measured by ``LINE_MAX`` in the workload run. The contours that a line closes are not part of
       the count, and the record path retires a line within 1,280 cycles only while the line closes
       at most 36 reported contours, at eight cycles a record to a ready host. A line that closes
       more, which the budget allows, sets the line overrun flag and ``LINE_MAX`` reads 1,280 at the
       1,280-cycle line period, while every record stays exact. Such a line misses the throughput
       target of the requirements.

Pixel inputs arrive 4.5 ns late and 1.0 ns early against the ``pclk`` pin. With the capture
flip-flops about 3 ns after the pin at the slow corner (1.6 ns at the fast corner), setup has
about 4.8 ns to spare and hold needs about 0.7 ns of added delay at the fast corner.

Result outputs are timed against ``rclk`` at its pin. ``rclk`` leaves the trunk at the root buffer,
ahead of nine delay buffers that hold the register and SRAM trees 1.2 ns back, so it reaches its
output pad 0.88 ns after the ``pclk`` pin while the registers are clocked 2.98 ns after it on
average (slow corner, the project's clock check on the layout at commit 58775c4). The 10 pF output
pad adds about 4.1 ns to ``rclk``, so the host sees its edge about 5.7 ns after the ``pclk`` edge
and answers with ``res_ready`` 4.5 ns later. That arrives at the pad's core side at 11.3 ns and at
the fenced result registers 0.6 ns later, against a capture edge at 13.0 ns and a required time of
12.5 ns (sign-off timing of that layout). The sum of the ``res_ready`` slack and the result
outputs' setup slack does not depend on where the clocks stand, so the lag of the trees splits it
between them: ``res_ready`` keeps 0.54 ns and the outputs 0.57 ns. The hold of the outputs at the
fast corner gains from the same lag.

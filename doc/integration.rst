Integration notes
=================

``pem_chip`` is delivered as a padded die in IHP SG13G2, 2,682 um square (7.19 mm2), with 64
pads, the kit's seal ring and metal fill. These notes are for whoever puts it into a package and
onto a board, and for whoever times it against the sensor and the host. What the pins and
registers do is in the Interface of the edge particle measurer.

Delivered views
---------------

``make signoff`` rebuilds the layout, runs the sign-off command and then writes the views into
``build/handoff/``. Once sign-off has run on a layout, ``make handoff`` writes them again on
its own.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``pem_chip.gds``
     - Layout with seal ring and fill, every pad and macro in place
   * - ``pem_chip.def``
     - Placed and routed layout, as sign-off reads it
   * - ``pem_chip.lef``
     - Abstract of the die with its bond pads as pins
   * - ``pem_chip.v``
     - Netlist without fillers, pad fillers and bond pads
   * - ``pem_chip_CORNER.spef``
     - Sign-off's extraction at each corner (slow 1.08 V 125 C, typical 1.2 V 25 C, fast 1.32 V
       -40 C)
   * - ``pem_chip_CORNER.lib``
     - Timing model of the die at each corner
   * - ``constraints/``
     - Constraints of the five modes (``pem_MODE.sdc``), the files they read, and the timing
       model's own constraints

The netlist leaves out the bond pads, so the nets between a port and its pad cell have no
parasitics in the SPEF. Their only shapes are the bond pad's own metal.

Timing model
~~~~~~~~~~~~

Each Liberty model is written in a session that has loaded only its own corner, because with
several corners loaded the fast model takes the slow corner's clock-to-output delays. The
parasitics are sign-off's extraction of the same layout, and the script stops if any net
other than a port's lacks them. The clocks are propagated, so the trees' insertion delays are
inside the arcs.

The model is written under the functional mode's clocks and ``test_mode`` held low. It leaves
out the board's driver and load, the interface budgets, the clock uncertainty and the 5% OCV
derate, since a board-level timer applies its own. Its arcs are taken at the bond pads:
setup and hold of ``pix_*``, ``res_ready``, the SPI and JTAG inputs against their clocks, and
clock-to-output of ``res_*``, ``rclk``, ``spi_miso`` and ``jtag_tdo``, as tables of input slew
and load up to 15 pF.

Board budgets
-------------

Sign-off holds the die to these budgets at the pads, in every mode and at every corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Reference
   * - ``pix_data``, ``pix_lv``, ``pix_fv``
     - Input delay 4.5 ns maximum, 1.0 ns minimum
     - Rising ``pclk`` at its pad
   * - ``res_data``, ``res_valid``
     - Output delay 4.5 ns into 10 pF
     - Rising ``rclk`` at its pad
   * - ``res_ready``
     - Input delay 4.5 ns maximum, 1.0 ns minimum
     - Rising ``rclk`` at its pad
   * - ``spi_cs_n``, ``spi_mosi``
     - Input delay 40% of the period (16 ns) maximum, 0 minimum
     - Falling ``sclk`` (25 MHz) at its pad
   * - ``spi_miso``
     - Output delay 40% of the period (16 ns)
     - Rising ``sclk`` at its pad
   * - ``jtag_tms``, ``jtag_tdi``
     - Input delay 40% of the period (20 ns) maximum, 0 minimum
     - Falling ``tck`` (20 MHz) at its pad
   * - ``jtag_tdo``
     - Output delay 40% of the period (20 ns)
     - Rising ``tck`` at its pad

``rclk`` is ``pclk`` forwarded from the clock trunk through an output pad like the result pins'
own, so the host should capture ``res_data`` and ``res_valid`` on ``rclk``. Inputs see a
``sg13g2_buf_4`` as the board's driver in the sign-off constraints.

Pads and supplies
-----------------

Every signal pin is a 3.3 V pad, inputs ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``,
with a 70 um bond pad on TopMetal2. The core runs at 1.2 V from six VDD and six VSS pads that
feed its ring and mesh. Five IOVDD and four IOVSS pads supply the pad ring. The I/O supplies
stand among the result outputs, which switch together.

Pads are listed from the lower left corner, west and east sides from bottom to top, south and
north sides from left to right.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
   * - West
     - ``pix_fv``, ``pix_lv``, ``pix_data[0:3]``, IOVDD, VSS, ``pclk``, VDD, ``pix_data[4:9]``
   * - South
     - ``test_mode``, ``rst_n``, ``sclk``, VDD, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, IOVSS,
       VSS, IOVDD, ``tck``, ``jtag_tms``, VDD, ``jtag_tdi``, ``jtag_tdo``, ``trst_n``
   * - East
     - VSS, IOVDD, VDD, VSS, ``res_data[0:2]``, IOVSS, ``res_data[3:7]``, ``res_valid``, ``rclk``,
       ``res_ready``
   * - North
     - IOVDD, VSS, IOVSS, VDD, ``res_data[8:9]``, IOVDD, ``res_data[10:11]``, VSS,
       ``res_data[12:13]``, IOVSS, ``res_data[14:15]``, VDD

The LEF gives each bond pad's position.

Power
-----

At the dense-edge workload the die takes 78.8 mW at the typical corner, and the static drop at
that power is 0.30% on VDD and 0.26% on VSS (whole sign-off with ``--record`` of commit
a5ea6f4). The limit there
is 1.6%, which is 2% at 1.25 times the power, since static drop scales with current.

In the system
-------------

- ``test_mode`` must be held low in use. When it is high, ``pix_data[8:0]`` and
  ``res_data[7:0]`` belong to the scan chains.
- ``rst_n`` must stay low for at least 200 ns. ``trst_n`` may be tied low where JTAG is not
  used, which holds the TAP in reset and leaves the pixel path as it is.
- A JTAG host that stops ``tck`` between scans gives at least one ``tck`` cycle after the
  Update-DR of ``BIST_CTRL``, and keeps ``tck`` running while it polls ``BIST_STATUS``; the
  Interface of the edge particle measurer gives the rule under Memory self-test.
- Lines must start at least 1,280 cycles apart. The vertical blanking grows with the contours
  still open when ``pix_fv`` falls, from about 2,600 cycles to 4,650 cycles when all 256 labels
  hold reported contours, as the Interface of the edge particle measurer states under Sensor
  input.
- A line that closes more than 36 reported contours overruns its 1,280 cycles and sets the line
  overrun flag, although its records stay exact (Interface of the edge particle measurer, SPI
  register port, ``LINE_MAX``).

SPI and JTAG input edge
=======================

The requirements give the SPI and JTAG pins 40% of their clock's period. A mode 0 SPI host
changes ``spi_cs_n`` and ``spi_mosi`` after the falling edge of ``sclk``, and a JTAG controller
drives ``jtag_tms`` and ``jtag_tdi`` after the falling edge of ``tck``; the chip samples them at
the next rising edge. The constraints set their input delays against the rising edge, which
times a host that launches at the capture edge and leaves the chip 24 ns (SPI at 25 MHz) or
30 ns (JTAG at 20 MHz). A host that uses its 40% from the falling edge leaves 4 ns or 5 ns, less
0.3 ns of uncertainty, for the pad, the wire and setup, and no mode timed that window. The
minimum delay of 0 from the rising edge also asked hold repair to pad these inputs against a
change that no such host makes. Sign-off's budget item judges only the percentage, so it passed
either way.

Fix
---

The four input delays carry ``-clock_fall``: 40% of the period at most and 0 at least from the
falling edge, in every mode, since every mode sources the same budget file (commit e5dfe08).
``spi_miso`` and ``jtag_tdo`` stay on the rising edge, where the host samples them. The
integration notes' budget table names the edge for each pin. The layout was built again from
the RTL with these constraints, so the routed stages' timing and hold repair and sign-off's
timing all ran on them.

A check of the project's own, ``make host-inputs``, reads the path report of each input on the
final database (slow corner, functional mode) and fails unless every setup and hold path
starts at the falling edge with slack not negative. It runs in ``make signoff``; its self-test
times a copy of the constraints without ``-clock_fall`` and must fail.

Timing report lines
-------------------

The same final database (layout of commit e5dfe08), slow corner, functional mode:

.. list-table::
   :header-rows: 1

   * - Input
     - Before: rising edge (self-test copy)
     - After: falling edge
   * - ``spi_cs_n``
     - launched at ``sclk`` rise, setup +22.385 ns, hold -0.402 ns
     - launched at ``sclk`` fall, setup +2.385 ns, hold +19.598 ns
   * - ``spi_mosi``
     - launched at ``sclk`` rise, setup +22.117 ns, hold -0.389 ns
     - launched at ``sclk`` fall, setup +2.117 ns, hold +19.611 ns
   * - ``jtag_tms``
     - launched at ``tck`` rise, setup +28.080 ns, hold -0.258 ns
     - launched at ``tck`` fall, setup +3.080 ns, hold +24.742 ns
   * - ``jtag_tdi``
     - launched at ``tck`` rise, setup +28.440 ns, hold -0.163 ns
     - launched at ``tck`` fall, setup +3.440 ns, hold +24.837 ns

::

    HOST INPUTS PASS: every SPI and JTAG input timed from the falling edge, slack not negative
    HOST INPUTS FAIL: 8 of 8 paths not launched at the falling edge or with negative slack

The old constraints on the new layout show hold misses because the new layout no longer carries
the delay cells that hold repair had put on these inputs for a change at the rising edge. The
window that a falling-edge host leaves is met with 2.1 ns to spare at the slow corner.
Sign-off's timing of every mode and corner on this layout is in the release run's record.

First whole sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record`` on commit 9491f5a (the layout of 58775c4; the commits in
between changed documents and the pending list only). It found every stage up to date, ran the
project's own checks and their self-tests, then ``signoff run signoff/pem_chip.toml -j 8
--record``. ``make signoff`` took 56 minutes on eight threads; DRC, which runs beside the other
checks, took 3,336 s of it.

Verdict: ``SIGNOFF OPEN`` -- 27 checks passed; open: mutants and routing, both listed in
``signoff/pending``; not applicable: frozen, rebuilt, levels, faults, record (first recording).

Own checks (make signoff):

::

    CLOCK CHECK PASS: insertion 3.146 ns, skew 0.470 ns
    HOLD SHARE PASS: 1.76 % of the cell area
    SCAN SHIFT PASS: 8 chains
    X CHECK PASS: res_valid, spi_miso, jtag_tdo and rclk known at all 22850 samples
    doc/test_pins.rst is up to date (1.6 s)
    clock check self-test: the damaged tree fails
    hold share self-test: the flooded database fails
    scan shift self-test: the cut chain fails
    x-check self-test: the netlist without resets fails
    test-pin map self-test: the cut chain fails

Sign-off report lines (notes shortened where marked):

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  placement    3 of 3 items passed, 30 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  antenna      1 of 1 items passed, 60 s
    PASS  bench        17 of 17 items passed, 100 s
    PASS  grid         11 of 11 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  crossings    16 of 16 items passed, 166 s
    PASS  parasitics   3 of 3 items passed, 196 s
    PASS  electrical   46 of 46 items passed, 202 s
    PASS  corners      21 of 21 items passed, 215 s
    PASS  slack        96 of 96 items passed, 217 s
    PASS  coverage     3 of 3 items passed, 306 s
    PASS  exceptions   3 of 3 items passed, 497 s
    PASS  constrained  40 of 40 items passed, 498 s
    PASS  clocks       55 of 55 items passed, 498 s
    PASS  sdc          54 of 54 items passed, 502 s
    PASS  power        5 of 5 items passed, 562 s
    PASS  macros       15 of 15 items passed, 596 s
    OPEN  routing      5 of 6 items passed, 602 s
    PASS  ir           2 of 2 items passed, 837 s
    PASS  gatesim      24 of 24 items passed, 1743 s
    PASS  lvs          24 of 24 items passed, 1752 s
    PASS  rtl          7 of 7 items passed, 1826 s
    OPEN  mutants      1 of 2 items passed, 2099 s
    PASS  drc          3 of 3 items passed, 3336 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pem_chip (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record

    OPEN routing  fail top_layer: 43 nets above Metal5: jtag_tdi on TopMetal2 at 2043.000 105.000 um, ...
    OPEN mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    drc   note: not counted: 846 markers inside black boxes, where a bond pad meets its I/O cell
    lvs   note: black boxes, not checked inside: the SRAM macros, bond pads, pad corners and fillers (the kit's)
    ir    drop/VDD 0.3105 % (at most 1.6), 3.73 mV; drop/VSS 0.25367 %, 3.04 mV
    figures: bench_line_cycles=1243 bench_bist_cycles=20527 synth_cells=53709 die_area_um2=7.1931e+06
             core_area_um2=3.8927e+06 cell_area_um2=1.0909e+06 wire_length_um=3.9454e+06 power_mw=78.646
             period_ns=10 setup_slack_ns=0.54006 hold_slack_ns=0.1017

The figures went to ``runs/signoff.csv`` (written by the run). The two open items:

- ``routing:top_layer``: the 43 nets are the signal pads' nets, whose only shapes above Metal5
  are the port pins on the bond pads' TopMetal2 that the pad ring puts there. The locked limit
  counts them, so it cannot hold for a padded chip; no routed signal wire is above Metal5.
- ``mutants:all``: 25 of 30 against a bar of 26. The five survivors change nothing that the
  specification promises at the pins (see ``signoff/pending``); a search for a test from the
  interface description found none, and the bench runs already take 39.4 s of their 40 s.

Runs
====

One row per run that decided something. Slack is the worst at the slow corner in func mode,
hold at the fast corner, before the clock tree with ideal clocks and after it propagated. Area
is standard-cell area without fill. Each run has a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells / area
     - Record
   * - First synthesis, 16 lanes
     - cf99b50 and the record path before ae447cd
     - synthesis
     - -1.50
     - -70.8
     - not timed
     - -
     - -
     - 68,620
     - synth_lanes16.rst
   * - Synthesis, 12 lanes
     - e30e799
     - synthesis
     - -0.42
     - -
     - not timed
     - -
     - -
     - 53,220
     - synth_lanes12.rst
   * - Placement, 12 lanes
     - e30e799
     - detailed placement
     - -1.18
     - -5.23
     - -0.64 (before repair)
     - -
     - -
     - 1,029,155 um2
     - placed_lanes12.rst
   * - Placement after the record path fixes
     - fb163d8
     - detailed placement
     - -0.81
     - -2.95
     - -0.69 (before repair)
     - -
     - -
     - 1,034,796 um2
     - placed_lanes12.rst
   * - First routed layout
     - 3bc55d8
     - GDS, sign-off without decks
     - -1.29 (func); -7.47 (tap)
     - -23.4 (func)
     - -1.72 (shift, slow)
     - 0
     - 0 router, 261 NW.b1 in the kit deck
     - 1,090,204 um2
     - routed_first.rst
   * - Second routed layout
     - 43dbacd
     - GDS, sign-off without decks
     - -1.13 (func)
     - -18.0 (func)
     - +0.084 (all modes, fast)
     - 0
     - 0 router
     - 1,085,345 um2
     - routed_second.rst
   * - Third routed layout, result fence and clock lag
     - 10ba9ba, 58775c4
     - GDS, sign-off timing and electrical
     - +0.076; +0.540 (func)
     - 0
     - +0.101; +0.102 (all modes)
     - 0
     - 0 router
     - 1,090,930 um2
     - routed_third.rst
   * - Whole sign-off run
     - 9491f5a
     - sign-off, every check
     - +0.540 (all modes)
     - 0
     - +0.102 (all modes)
     - 0
     - clean
     - 1,090,930 um2
     - signoff_first.rst
   * - Rebuild from a clean checkout
     - 0868145
     - RTL to sign-off
     - +0.540 (all modes)
     - 0
     - +0.102 (all modes)
     - 0
     - clean
     - 1,090,930 um2
     - rebuild_clean.rst
   * - Whole sign-off with hand-off views
     - ab2ce37
     - RTL to sign-off and hand-off
     - +0.540 (all modes)
     - 0
     - +0.102 (all modes)
     - 0
     - clean
     - 1,090,930 um2
     - handoff_views.rst
   * - Second rebuild from a clean checkout
     - 76e47b1
     - RTL to sign-off and hand-off
     - +0.540 (all modes)
     - 0
     - +0.102 (all modes)
     - 0
     - clean
     - 1,090,930 um2
     - rebuild_clean.rst
   * - Self-test with injected faults
     - ab2ce37 layout, bench at b4600d6
     - final netlist simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - bist_fault.rst
   * - Port nets lumped in the router's timing, whole sign-off
     - f31f055
     - tree to sign-off and hand-off
     - +0.440 (all modes)
     - 0
     - +0.102 (all modes)
     - 0
     - clean
     - 1,090,790 um2
     - port_nets.rst
   * - Third rebuild from a clean checkout
     - db64501
     - RTL to sign-off and hand-off
     - +0.440 (all modes)
     - 0
     - +0.102 (all modes)
     - 0
     - clean
     - 1,090,790 um2
     - rebuild_clean.rst
   * - Fault run as a second bench, whole sign-off
     - 86ffa82
     - sign-off and hand-off on the layout of f31f055
     - +0.440 (all modes)
     - 0
     - +0.102 (all modes)
     - 0
     - clean
     - 1,090,786 um2
     - bist_fault.rst
   * - Fourth rebuild, on a replaced machine
     - dc179ac
     - RTL to sign-off and hand-off
     - +0.440 (all modes)
     - 0
     - +0.102 (all modes)
     - 0
     - clean
     - 1,090,790 um2
     - rebuild_clean.rst
   * - Antenna probe in make signoff, whole sign-off
     - 5796159
     - sign-off, own checks and antenna probe on the layout of f31f055
     - +0.440 (all modes)
     - 0
     - +0.102 (all modes)
     - 0
     - clean; probe 0 markers
     - 1,090,786 um2
     - antenna_strict.rst
   * - Release run (``--release``)
     - c1ca09d
     - release bars on the layout of f31f055
     - +0.440 (all modes)
     - 0
     - +0.102 (all modes)
     - 0
     - clean
     - 1,090,786 um2
     - release_run.rst
   * - Own signal-layer check in make signoff, whole sign-off
     - f4bb038
     - sign-off and own checks on the layout of f31f055 (GDS merged again, same geometry)
     - +0.440 (all modes)
     - 0
     - +0.102 (all modes)
     - 0
     - clean; no signal shape above Metal5
     - 1,090,786 um2
     - signal_layers.rst
   * - Bench sensor at the falling edge, whole sign-off
     - f0dc6d5
     - sign-off and own checks on the layout of f31f055
     - +0.440 (all modes)
     - 0
     - +0.102 (all modes)
     - 0
     - clean; no signal shape above Metal5
     - 1,090,786 um2
     - signal_layers.rst
   * - Bench case of a write while pclk stands through a reset; mutants and coverage
     - 635cf6d
     - ``--only lock,design,bench,coverage,mutants``; mutants 26 of 30 by the design's bench
     - -
     - -
     - -
     - -
     - -
     - -
     - pclk_stand_reset.rst
   * - Release run with the own checks (``make signoff SIGNOFF_FLAGS=--release``)
     - 635cf6d
     - release bars on the layout of f31f055; only routing's top-layer item (``tool:``) fails
     - +0.440 (all modes)
     - 0
     - +0.102 (all modes)
     - 0
     - clean; no signal shape above Metal5
     - 1,090,786 um2
     - release_run.rst
   * - The bench's long run of the counts' saturation (``make long-bench``); bench, coverage and mutants after its bench changes
     - 4cda2f6
     - RTL simulation; 588 checks pass; ``--only lock,design,bench,coverage,mutants``: 26 of 30 and 18 of 20, as before
     - -
     - -
     - -
     - -
     - -
     - -
     - counter_saturation.rst
   * - Release run with the own checks and the long run (``make signoff SIGNOFF_FLAGS=--release``)
     - 9dd16bc
     - release bars on the layout of f31f055; only routing's top-layer item (``tool:``) fails
     - +0.440 (all modes)
     - 0
     - +0.102 (all modes)
     - 0
     - clean; no signal shape above Metal5
     - 1,090,786 um2
     - release_run.rst
   * - Release run with the own checks, after the bench gained the FRAMES long run (``make signoff SIGNOFF_FLAGS=--release``)
     - c7d8b98
     - release bars on the layout of f31f055; only routing's top-layer item (``tool:``) fails
     - +0.440 (all modes)
     - 0
     - +0.102 (all modes)
     - 0
     - clean; no signal shape above Metal5
     - 1,090,786 um2
     - release_run.rst
   * - Release run with the own checks, beside the FRAMES wrap self-test (``make signoff SIGNOFF_FLAGS=--release``)
     - 916aca1
     - release bars on the layout of f31f055; only routing's top-layer item (``tool:``) fails; bench 52.3 s under load
     - +0.440 (all modes)
     - 0
     - +0.102 (all modes)
     - 0
     - clean; no signal shape above Metal5
     - 1,090,786 um2
     - release_run.rst
   * - The bench's long run of FRAMES past 65,535 (``make long-bench-frames``) and its self-test
     - 9f343b8; self-test c7d8b98
     - RTL simulation; 540 checks pass in 255 min; the self-test's RTL, saturating at 8,191, fails at 8,192 frames
     - -
     - -
     - -
     - -
     - -
     - -
     - counter_saturation.rst
   * - The FRAMES long run's second self-test, a count that wraps at 65,536 (``make long-bench-frames-wrap-selftest``)
     - 916aca1
     - RTL simulation; the damaged RTL passes every read up to 65,535 frames and fails at the read after 65,536 (0x0 for 0xFFFF), 258 min
     - -
     - -
     - -
     - -
     - -
     - -
     - counter_saturation.rst
   * - Bench with ``tck`` stopped between scans (probe), then three cases of a stopped ``tck`` in ``mbist`` (``--only lock,design,bench,coverage,mutants``)
     - fe297f3 and the bench change
     - RTL simulation; the probe failed ``mbist`` and ``bist_stream`` (requests wait in the TAP), the interface gained the rule; with the cases 17 of 17 bench items, 35.4 s, mutants 26 of 30 and 18 of 20 as before
     - -
     - -
     - -
     - -
     - -
     - -
     - tck_stop.rst
   * - Release run (``make signoff SIGNOFF_FLAGS=--release``), nothing else running
     - 4ce9409
     - release bars on the layout of f31f055; only routing's top-layer item (``tool:``) fails, record 17 of 17; bench 43.1 s inside the run, 33.3 s alone after
     - +0.440 (all modes)
     - 0
     - +0.102 (all modes)
     - 0
     - clean; no signal shape above Metal5
     - 1,090,786 um2
     - release_run.rst
   * - Self-test run cutting a frame: probe bench of the run's start over the final pass of ``end_burst``, then the bench with two new cases, before and after the fix (simulator's compiled mode)
     - 7431e88 and 23f1149
     - RTL simulation; before the fix ``bist_stream`` fails 10 of 134 checks (no header or trailer for a frame cut before its first row, ``IGNORED`` 0 after a run in the final pass), after it all twelve runs pass
     - -
     - -
     - -
     - -
     - -
     - -
     - self_test_abort.rst
   * - Function checks (``make lock-design-bench``, four jobs) beside the layout build
     - e5dfe08
     - bench 17 of 17 (57 s beside the flow), coverage 99.0% / 97.9% by the bench alone, mutants 26 of 30 (survivors 9, 25, 28; 1 caught by the fault run) and 18 of 20 (92, 93)
     - -
     - -
     - -
     - -
     - -
     - -
     - self_test_abort.rst
   * - Layout from an empty build folder (``make final``, eight threads), falling-edge SPI and JTAG budgets
     - e5dfe08
     - final layout in about 22 minutes (DEF after 3.5); router 0 violations, 0 antennas; global routing 7 gcell edges over the adjusted capacity; the flow's timer +0.411 ns on extracted wires; host inputs setup +2.117 to +3.440 ns from the falling edge
     - +0.411 (flow)
     - 0
     - -
     - 7 edges (adjusted)
     - 0
     - 53,694 cells
     - host_inputs.rst
   * - ``make signoff SIGNOFF_FLAGS="--release --record"`` on the new layout
     - 1d75567
     - own checks pass but the test-pin map (out of date after the new layout, regenerated in a5ea6f4); every self-test fails on its damaged input; antenna probe 0 markers in 2,326 s; sign-off refused the flags (SIGNOFF ERROR, a release compares with the record, which is written in a run of its own), so no hand-off views
     - -
     - -
     - -
     - -
     - -
     - -
     - release_run.rst
   * - Whole sign-off with ``--record`` on the new layout
     - a5ea6f4
     - SIGNOFF OPEN, 28 checks pass, only routing's top-layer item (``tool:``) open; ``runs/signoff.csv`` renewed; bench 41.7 s beside the other checks and the antenna probe
     - +0.255 (``res_data[10]``; +0.558 inside)
     - 0
     - +0.082
     - 7 edges (adjusted)
     - clean; no signal shape above Metal5
     - 1,084,866 um2
     - release_run.rst
   * - Release run (``make signoff SIGNOFF_FLAGS=--release``) on the new layout
     - 2c1db24
     - release bars: only routing's top-layer item (``tool:``) fails, 29 checks pass, record 17 of 17, mutants 26 of 30 and 18 of 20, gate simulation 24 of 24; own checks pass, self-tests fail on damage, antenna probe 0 markers, hand-off views written; bench 42.4 s beside the antenna probe; 58 min 40 s
     - +0.255 (``res_data[10]``; +0.558 inside)
     - 0
     - +0.082 (all modes)
     - 7 edges (adjusted)
     - clean; no signal shape above Metal5
     - 1,084,866 um2
     - release_run.rst
   * - Bench alone at one job (``--only lock,design,bench -j 1``), before and after the two new self-test cases were shortened to aborted runs
     - 2c1db24 bench; ae8790a
     - RTL simulation; 41 s, then 37.9 s; ``bist_stream`` on the RTL before the repair fails 8 of 122 checks with the shortened cases
     - -
     - -
     - -
     - -
     - -
     - -
     - release_run.rst
   * - Function checks on the shortened bench (``--only lock,design,bench,coverage,mutants,gatesim -j 8``)
     - ae8790a
     - bench 17 of 17 (42.0 s at eight jobs), coverage 99.07% / 98.07% (99.0% / 97.9% by the bench alone), gate simulation 24 of 24 on both netlists, mutants 26 of 30 by the bench alone and 18 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - release_run.rst

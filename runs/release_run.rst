Release run
===========

Release run on 2c1db24 (new layout)
-----------------------------------

The layout was built again from an empty build folder for the RTL of 23f1149 (a self-test run's
abort counted on the frame that the result port holds open, and the header queued at the frame's
acceptance) and the constraints of e5dfe08 (SPI and JTAG inputs timed from the falling edge).
Three runs followed, one at a time:

- ``make signoff SIGNOFF_FLAGS="--release --record"`` on 1d75567: the project's checks passed but
  the test-pin map, which the new layout had put out of date (regenerated in a5ea6f4), and each
  self-test failed on its damaged input; the antenna probe found 0 markers (31 rules, 2,326 s).
  Sign-off refused the two flags together (``SIGNOFF ERROR: CI and releases compare figures with
  the record; write it in a run of your own``), so no hand-off views were written.
- ``signoff run signoff/pem_chip.toml -j 8 --record`` on a5ea6f4 (about an hour, beside the
  antenna probe): ``SIGNOFF OPEN``, 28 checks pass, routing's top-layer item open as the
  ``tool:`` row; ``runs/signoff.csv`` renewed and committed in 2c1db24.
- ``make signoff SIGNOFF_FLAGS=--release`` on 2c1db24 (58 min 40 s at eight threads, the layout
  up to date)::

    PASS  bench        17 of 17 items passed, 286 s
    PASS  slack        96 of 96 items passed, 379 s
    PASS  coverage     3 of 3 items passed, 382 s
    FAIL  routing      5 of 6 items passed, 737 s
            fail top_layer: 43 nets above Metal5: jtag_tdi on TopMetal2 at 2043.000 105.000 um, ...
    PASS  sdc          54 of 54 items passed, 767 s
    PASS  ir           2 of 2 items passed, 1749 s
    PASS  gatesim      24 of 24 items passed, 1819 s
    PASS  mutants      2 of 2 items passed, 2054 s
            pass all: 86.667 % (at least 85), 26 of 30 caught
            pass control: 90 % (at least 70), 18 of 20 caught
    PASS  drc          3 of 3 items passed, 2504 s
    PASS  lvs          24 of 24 items passed, 2712 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL pem_chip (not signed off): 29 passed; failed: routing; not applicable: frozen,
    rebuilt, levels, faults

The one failure is the ``tool:`` row of ``signoff/pending``. The figures: setup +0.25493 ns (the
result output ``res_data[10]`` at the slow corner; +0.558 ns inside the core), hold +0.082356 ns
(a scan input of the status snapshot at the fast corner), output hold +0.657 ns, 78.762 mW, IR
drop 0.30% on VDD and 0.26% on VSS, 53,663 cells, 3.707 m of wire, every one as recorded. The
effective SDC of sign-off's timing carries ``-clock_fall`` on the four SPI and JTAG inputs. The
mutant survivors are 1 (caught by the memory fault run, which does not count at a release), 9,
25 and 28, and in the control draw 92 (the self-test's port register) and 93 (the saturation of
``RECORDS``, killed by the long run): the same mutants as before, the control ones renumbered by
the changed status block. Coverage by the design's bench alone is 98.95% of lines and 97.92% of
branches. The twelve bench runs took 42.4 s (``rtl_simulation_s``) beside the antenna probe. The
project's checks passed (insertion 3.173 ns, skew 0.550 ns, hold cells 1.66%, signal layers, the
SPI and JTAG input edge, 8 chains, 22,850 four-state samples, the memory fault run on the final
netlist, the long run's 588 checks, antenna probe 0 markers in 2,774 s), each self-test failed on
its damaged input, and the hand-off views were written.

Alone at one job (``--only lock,design,bench -j 1``) the bench took 41 s on the bench of
2c1db24, over its 40 s; the two new self-test cases were then shortened to aborted runs
(ae8790a), after which it took 37.9 s alone. Sign-off's bench, coverage, mutants and gate simulation then
ran on ae8790a at eight jobs (``--only lock,design,bench,coverage,mutants,gatesim``): bench 17
of 17 (42.0 s beside the other checks), coverage 99.07% of lines and 98.07% of branches with the
memory fault run (99.0% and 97.9% by the bench alone), gate simulation 24 of 24, mutants 26 of
30 by the bench alone with the same survivors, and 18 of 20 in the control draw (92, 93).

Release run on c1ca09d
----------------------

What sign-off's release bars said of the design as it then stood: ``signoff run
signoff/pem_chip.toml --release -j 8`` on commit c1ca09d, on the build folder of ``make
signoff`` (layout of f31f055), in a folder of its own. It took 39 min 29 s.
A release applies the same checks as a whole run, counts the mutants by the design's bench
alone (the memory fault run, listed under ``[[extra_bench]]``, does not count) and lets no item
stay open.

Result
------

::

    FAIL  routing      5 of 6 items passed, 1184 s
            fail top_layer: 43 nets above Metal5: jtag_tdi on TopMetal2 at 2043.000 105.000 um, ...
    FAIL  mutants      1 of 2 items passed, 1720 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    figures: bench_line_cycles=1243 bench_bist_cycles=20527 synth_cells=53709 ...
             power_mw=78.651 period_ns=10 setup_slack_ns=0.44017 hold_slack_ns=0.10164 ...
    SIGNOFF FAIL pem_chip (not signed off): 28 passed; failed: mutants, routing;
    not applicable: frozen, rebuilt, levels, faults

The 28 other checks pass with the figures of the whole run on 5796159 (record 17 of 17), and the
control mutants 18 of 20. ``rtl_simulation_s`` was 35.5 s in this run. A run of ``--only
lock,design,bench -j 1`` on the same commit, just before it, took 31.9 s for all twelve bench runs.

The two failures are the two known open items, and no other:

- ``top_layer``: the locked limit counts the 43 signal pads' port pins, which the pad ring puts on
  the bond pads' TopMetal2; no routed signal wire is above Metal5. It stands in
  ``signoff/pending`` for a mended limit (see routed_first.rst).
- ``mutants, all``: 25 of 30 by the design's bench. The survivors are 1 (a memory fail flag that
  does not hold, which only a faulty memory shows; the fault run catches it, see bist_fault.rst),
  9, 18, 25 and 28, each of which changes nothing that the pins show under the interface
  description (bist_fault.rst gives the reason for each). A release needs 26.

The kit's extra DRC rules are not run at a release of this size (a note of the drc check).

Release run on 635cf6d
----------------------

``make signoff SIGNOFF_FLAGS=--release`` on commit 635cf6d (the bench's case of a configuration
write while ``pclk`` stands through a reset, pclk_stand_reset.rst; layout of f31f055 up to
date, so sign-off, the project's own checks, the antenna probe and the hand-off views ran; 34
min 17 s at eight threads)::

    PASS  bench        17 of 17 items passed, 42 s
    PASS  coverage     3 of 3 items passed, 300 s
    PASS  gatesim      24 of 24 items passed, 1211 s
    PASS  mutants      2 of 2 items passed, 1382 s
            pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
            pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
            note: survivor 1 (all): rtl/pem_bist_collar.v:129: ...
            note: survivor 9 (all): rtl/pem_linker_labels.v:113: ...
            note: survivor 25 (all): rtl/pem_clock_reset.v:69: ...
            note: survivor 28 (all): rtl/pem_row_counter.v:34: ...
    FAIL  routing      5 of 6 items passed, 848 s
            fail top_layer: 43 nets above Metal5: jtag_tdi on TopMetal2 at 2043.000 105.000 um, ...
    PASS  lvs          24 of 24 items passed, 1632 s
    PASS  drc          3 of 3 items passed, 1879 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL pem_chip (not signed off): 29 passed; failed: routing; not applicable: frozen,
    rebuilt, levels, faults

The mutant bar is met at a release by the design's bench alone. The one failure is routing's
top-layer item, the ``tool:`` row of ``signoff/pending``: it counts the 43 signal pads' port
pins on the bond pads' TopMetal2. The project's signal-layer check in the same run found no
signal wire or via above Metal5. Every figure of ``runs/signoff.csv`` is unchanged (record 17 of
17): setup +0.44017 ns, hold +0.10164 ns, 78.651 mW, IR drop 0.31%. Coverage by the design's
bench alone is 98.96% of lines and 98.08% of branches. The twelve bench runs took 31.9 s
(``rtl_simulation_s``) beside the other checks. The project's checks passed (insertion
3.115 ns, skew 0.470 ns, hold cells 1.75%, signal layers, 8 chains, 22,850 four-state samples,
the memory fault run on the final netlist, antenna probe 0 markers in 1,855 s), and each
self-test failed on its damaged input.

Release run on 9dd16bc
----------------------

``make signoff SIGNOFF_FLAGS=--release`` on commit 9dd16bc (the bench's long run of the counts'
saturation and its self-test now among the project's checks, counter_saturation.rst; the bench's
result host fixed; layout of f31f055 up to date; 54 min 16 s at eight threads)::

    LONG BENCH PASS
    long bench self-test: the RTL whose RECORDS count wraps fails
    PASS  bench        17 of 17 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 229 s
            pass lines: 98.959 % (at least 90), 1711 of 1729 covered
            pass branches: 98.077 % (at least 90), 663 of 676 covered
    PASS  mutants      2 of 2 items passed, 1667 s
            note: survivor 1, 9, 25, 28 (all); survivor 91, 92 (control)
    FAIL  routing      5 of 6 items passed, 808 s
            fail top_layer: 43 nets above Metal5: jtag_tdi on TopMetal2 at 2043.000 105.000 um, ...
    PASS  drc          3 of 3 items passed, 1888 s
    PASS  lvs          24 of 24 items passed, 2562 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL pem_chip (not signed off): 29 passed; failed: routing; not applicable: frozen,
    rebuilt, levels, faults
    antenna probe of build/pnr/final.gds (top pem_chip): 31 rules, 0 markers, 2135 s

The same verdict as on 635cf6d, with the same one failure (the ``tool:`` row) and every figure
of ``runs/signoff.csv`` unchanged (record 17 of 17; setup +0.44017 ns, hold +0.10164 ns,
78.651 mW, IR drop 0.31%). Mutants 26 of 30 (86.7%) and 18 of 20 (90%) by the design's bench,
the same survivors: sign-off's mutant step runs the bench's twelve runs and not the long run,
which kills 92. The twelve bench runs took 39.0 s (``rtl_simulation_s``), inside the 40 s
bound by 1 s, with the antenna probe running beside them. The project's checks passed
(insertion 3.115 ns, skew 0.470 ns, hold cells 1.75%, signal layers, 8 chains, 22,850
four-state samples, the memory fault run, the long run), and each self-test failed on its
damaged input. The edge count's saturation branch (``rtl/pem_descriptor_union.v:47``) is among
the 13 branches that the bench leaves uncovered; the long run reaches it, but sign-off's
coverage counts only the bench.

Release run on c7d8b98
----------------------

``make signoff SIGNOFF_FLAGS=--release`` on commit c7d8b98 (the bench gained the FRAMES long run,
``+test=frame_count``, outside its list of runs, counter_saturation.rst; layout of f31f055 up to
date; 50 min 17 s at eight threads, beside that long run on one core)::

    LONG BENCH PASS
    long bench self-test: the RTL whose RECORDS count wraps fails
    PASS  bench        17 of 17 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 247 s
    PASS  gatesim      24 of 24 items passed, 1515 s
    PASS  mutants      2 of 2 items passed, 1772 s
            note: survivor 1, 9, 25, 28 (all); survivor 91, 92 (control)
    FAIL  routing      5 of 6 items passed, 726 s
            fail top_layer: 43 nets above Metal5: jtag_tdi on TopMetal2 at 2043.000 105.000 um, ...
    PASS  drc          3 of 3 items passed, 1913 s
    PASS  lvs          24 of 24 items passed, 2262 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL pem_chip (not signed off): 29 passed; failed: routing; not applicable: frozen,
    rebuilt, levels, faults
    antenna probe of build/pnr/final.gds (top pem_chip): 31 rules, 0 markers, 2244 s

The same verdict as on 9dd16bc, with the same one failure (the ``tool:`` row) and every figure of
``runs/signoff.csv`` unchanged (record 17 of 17; setup +0.44017 ns, hold +0.10164 ns, 78.651 mW,
IR drop 0.31%). Mutants 26 of 30 (86.7%) and 18 of 20 (90%) by the design's bench, the same
survivors; coverage 98.96% of lines and 98.08% of branches. The twelve bench runs took 34.8 s
(``rtl_simulation_s``). The project's checks passed (insertion 3.115 ns, skew 0.470 ns, hold
cells 1.75%, signal layers, 8 chains, 22,850 four-state samples, the memory fault run, the
saturation long run with 588 checks), each self-test failed on its damaged input, and the
hand-off views were written for the three corners.

Release run on 916aca1
----------------------

``make signoff SIGNOFF_FLAGS=--release`` on commit 916aca1 (a second FRAMES self-test target,
nothing that the design or its bench holds changed since c7d8b98; layout of f31f055 up to date;
59 min 1 s at eight threads, beside that self-test's long run on one core)::

    LONG BENCH PASS
    PASS  bench        17 of 17 items passed, 91 s
    PASS  coverage     3 of 3 items passed, 283 s
    PASS  gatesim      24 of 24 items passed, 1510 s
    PASS  mutants      2 of 2 items passed, 1801 s
            note: survivor 1, 9, 25, 28 (all); survivor 91, 92 (control)
    FAIL  routing      5 of 6 items passed, 970 s
            fail top_layer: 43 nets above Metal5: jtag_tdi on TopMetal2 at 2043.000 105.000 um, ...
    PASS  drc          3 of 3 items passed, 2138 s
    PASS  lvs          24 of 24 items passed, 2721 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL pem_chip (not signed off): 29 passed; failed: routing; not applicable: frozen,
    rebuilt, levels, faults
    antenna probe of build/pnr/final.gds (top pem_chip): 31 rules, 0 markers, 2365 s

The same verdict as on c7d8b98, with the same one failure (the ``tool:`` row) and every figure of
``runs/signoff.csv`` unchanged (record 17 of 17; setup +0.44017 ns, hold +0.10164 ns, 78.651 mW).
Mutants 26 of 30 and 18 of 20 with the same survivors; coverage 98.96% of lines and 98.08% of
branches. The project's checks passed (insertion 3.115 ns, skew 0.470 ns, hold cells 1.75%,
signal layers, 8 chains, 22,850 four-state samples, the memory fault run, the saturation long
run), each self-test failed on its damaged input, and the hand-off views were written.

The twelve bench runs took 52.3 s (``rtl_simulation_s``, the sum of the simulator's own wall
times of the runs: regs 15.9 s, review_frames 6.2 s, resets 5.7 s, and the others under 4.4 s
each), over the 40 s bound. Every run simulated at 0.80 to 1.05 ms of simulated time a second,
against about 1.3 in the run on c7d8b98: eight runs shared the machine with sign-off's other
checks, the antenna probe and the FRAMES long run. Right after, with only the long run beside
it, ``signoff run --only lock,design,bench -j 1`` on the same commit took 36.2 s. The bound is
listed as not met under load; see the README's known weaknesses.

Release run on 4ce9409
----------------------

``make signoff SIGNOFF_FLAGS=--release`` on commit 4ce9409 (the bench's three cases of a stopped
``tck`` in ``mbist``, tck_stop.rst; layout of f31f055 up to date; 53 min 29 s at eight threads,
with nothing else running on the machine)::

    PASS  bench        17 of 17 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 358 s
    PASS  gatesim      24 of 24 items passed, 1423 s
    PASS  mutants      2 of 2 items passed, 1658 s
    FAIL  routing      5 of 6 items passed, 869 s
            fail top_layer: 43 nets above Metal5: jtag_tdi on TopMetal2 at 2043.000 105.000 um, ...
    PASS  drc          3 of 3 items passed, 1815 s
    PASS  lvs          24 of 24 items passed, 2482 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL pem_chip (not signed off): 29 passed; failed: routing; not applicable: frozen,
    rebuilt, levels, faults
    antenna probe of build/pnr/final.gds (top pem_chip): 31 rules, 0 markers, 2259 s

The same verdict, the same one failure (the ``tool:`` row) and every figure of
``runs/signoff.csv`` unchanged (record 17 of 17; setup +0.44017 ns, hold +0.10164 ns, 78.651 mW,
53,709 cells). Gate simulation passed all 24 items, so the new ``mbist`` cases pass on the
synthesized and the final netlist. Mutants 26 of 30 and 18 of 20 by the design's bench alone,
coverage 98.96% of lines and 98.08% of branches, as before. The project's checks passed
(insertion 3.115 ns, skew 0.470 ns, hold cells 1.75%, signal layers, 8 chains, 22,850 four-state
samples, the memory fault run, the saturation long run), each self-test failed on its damaged
input, and the hand-off views were written for the three corners.

The twelve bench runs took 43.1 s (``rtl_simulation_s``: regs 10.3 s, review_frames 6.1 s,
resets 5.2 s, backpressure 4.4 s, the others 3.2 s or less), over the 40 s bound, with eight of
them beside sign-off's other checks and the antenna probe. Right after, alone at one job
(``signoff run --only lock,design,bench -j 1``, build folder ``bench_alone_4ce``), 33.3 s. The
bound stays listed as not met under load.

Rebuild from a clean checkout
=============================

``make signoff`` in a fresh clone of commit 0868145, with an empty build folder and a scratch
HOME, rebuilt everything from the RTL: synthesis, the flow to the finished layout, the GDS with
seal ring and fill, the project's own checks with their self-tests, and the whole sign-off run
without ``--record``. It took 81 minutes on eight threads, about 19 of them to the GDS (by the
files' times).

- The finished layout and its netlist came out byte for byte the same as the build that the
  first whole sign-off run judged: final.def sha256 af2d6a22f5f3, final.v 435c974bd2ab, the
  chain map 8f8a5e74955d; the test-pin map check found the committed map up to date. The two
  GDS files have the same size and differ only in 34 date fields (the library's and the cells'
  creation and modification times).
- Synthesis at eight threads gives the same netlist as the one the layouts were built from
  (sha256 d011b85b6d1a); the trial of commit 58775c4 at four threads gave the same sign-off
  figures as the build at eight.

Verdict: ``SIGNOFF OPEN`` -- 28 checks passed, now including ``record`` (17 of 17 items: every
main figure within 2% of ``runs/signoff.csv``); open: mutants and routing, the two listed items.

::

    PASS  drc          3 of 3 items passed, 3659 s
    PASS  lvs          24 of 24 items passed, 2217 s
    PASS  gatesim      24 of 24 items passed, 1967 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN pem_chip (not signed off): 28 passed; open: mutants, routing; not applicable:
    frozen, rebuilt, levels, faults
    figures: bench_line_cycles=1243 bench_bist_cycles=20527 synth_cells=53709
             die_area_um2=7.1931e+06 core_area_um2=3.8927e+06 cell_area_um2=1.0909e+06
             wire_length_um=3.9454e+06 power_mw=78.646 period_ns=10 setup_slack_ns=0.54006
             hold_slack_ns=0.1017

Second rebuild, with the hand-off step
--------------------------------------

``make signoff`` in a fresh clone of commit 76e47b1 (the hand-off rule in place), under
``/var/cache`` with an empty build folder and a scratch HOME, took 68 minutes on eight threads.
The finished DEF is the same as the one the commit's whole sign-off run judged, apart from its
date line, and the three Liberty models are byte for byte those of that run. The own checks and
their self-tests gave the same figures (insertion 3.146 ns, skew 0.470 ns, hold cells 1.76%, 8
chains, 22,850 samples, test-pin map up to date).

::

    PASS  drc          3 of 3 items passed, 3266 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN pem_chip (not signed off): 27 passed; open: mutants, routing; not applicable:
    lock, frozen, rebuilt, levels, faults

The lock item is not applicable in such a clone, because the command finds no locked original
there to compare the limits in ``signoff/`` against. It passed in the whole run on ab2ce37 in the
project's own checkout.

Third rebuild, with the port nets lumped
----------------------------------------

``make signoff`` in a fresh clone of commit db64501 under ``/var/cache``, with an empty build
folder, took 70 minutes on eight threads. The finished DEF is the same as that of the whole run
on f31f055 apart from its date line. Of the GDS, 3,648 bytes differ, and the first of them lie in
the date fields of the library and cell headers; the geometry was not compared apart. The three
Liberty models are byte for byte those of that run. The own checks gave the same figures
(insertion 3.115 ns, skew 0.470 ns, hold cells 1.75%, 8 chains, 22,850 samples, test-pin map
up to date, the self-test fault run passing), and every self-test failed its damaged input.

::

    PASS  drc          3 of 3 items passed, 3251 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN pem_chip (not signed off): 27 passed; open: mutants, routing; not applicable:
    lock, frozen, rebuilt, levels, faults

The record check held every figure to ``runs/signoff.csv`` as the run on f31f055 renewed it.

Fourth rebuild, on a replaced machine
-------------------------------------

The machine was replaced between sessions, so the build folder started empty. ``make signoff``
in the project's checkout at commit dc179ac (tools at the versions in ``tools/README.rst``)
rebuilt everything on eight threads in 79 minutes: 14 to the GDS with seal ring and fill, about
1 for the own checks and their self-tests, 62 for the whole sign-off run and 2 for the hand-off
views. The same commit's CI script ran beside it in a fresh clone with an empty HOME and passed
in 628 s.

- The synthesized netlist (sha256 d011b85b6d1a) and the chain map (8f8a5e74955d) are those
  recorded above; the finished layout and its netlist had no digest on record, so this run
  gives them one for the next comparison: final.v f54f062c4284, and final.def without its
  first (comment) line b063e7bb4edb (``tail -n +2 final.def | sha256sum``).
- Every figure equals that of ``runs/signoff.csv`` (the whole run on 86ffa82): setup +0.440172
  ns, hold +0.10164 ns, power 78.651 mW, cell area 1.0908e+06 um2, wire 3.9453e+06 um, 53,709
  cells, 1,243 line cycles, 20,527 self-test cycles. The record check passed, 17 of 17.
- The own checks gave the same figures (insertion 3.115 ns, skew 0.470 ns, hold cells 1.75%, 8
  chains, 22,850 four-state samples, the test-pin map up to date, the fault run passing), and
  every self-test failed its damaged input.
- The bench runs took 42.3 s in all (``rtl_simulation_s``) beside the CI run's own bench,
  coverage and mutants; the check passed with its note that over 40 s slows gate simulation and
  mutants. Run alone on this machine, beside only the flow's fill step, ``signoff --only bench``
  on the same commit gave 36.5 s.

::

    OPEN  routing      5 of 6 items passed, 645 s
            fail top_layer: 43 nets above Metal5: jtag_tdi on TopMetal2 at 2043.000 105.000 um, ...
    PASS  lvs          24 of 24 items passed, 2089 s
    PASS  mutants      2 of 2 items passed, 2351 s
    PASS  drc          3 of 3 items passed, 3557 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN pem_chip (not signed off): 29 passed; open: routing; not applicable: frozen,
    rebuilt, levels, faults

The one open item is the locked top-layer limit of ``signoff/pending``, as before.

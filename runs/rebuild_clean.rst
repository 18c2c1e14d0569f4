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

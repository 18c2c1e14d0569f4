A JTAG host that stops tck
==========================

The bench keeps ``tck`` running at 20 MHz. A probe of the bench's run time stopped ``tck`` low
whenever the TAP had no scan to do, once the rising edge after the last step of a scan had been
given. It was meant to save simulation time; it found a rule that the interface description did
not give.

What the probe showed
---------------------

Built as sign-off builds the bench (the same compile and ``-O1``) on commit fe297f3, with ``tck``
stopped between scans, ten of the twelve runs passed and ``mbist`` and ``bist_stream`` failed
(8 and 11 checks): every self-test request waited in the TAP. The request bit is loaded at the
rising edge of ``tck`` that leaves Update-DR and passed to the pixel domain at the next rising
edge (``rtl/pem_tap.v``, ``bist_request``), and a request written while the acknowledge of an
earlier one is still high is held back until the TAP has seen that acknowledge fall, which it
sees only on ``tck`` edges. Both are sound for a TAP, whose state advances only on ``tck``, but a
host that stops ``tck`` right after a write must know them. The run-time gain itself was within
the machine's noise: the ten passing runs took 28.9 s against 31.7 s for the bench as it is, run
one after another on an idle machine, and single runs moved by up to a third between repeats.
The bench keeps ``tck`` running between scans.

The rule
--------

The interface description (Memory self-test) now gives it: after writing ``BIST_CTRL`` the host
gives at least one ``tck`` cycle before it stops ``tck``; a run, once passed on, needs no
``tck``, and done reaches ``BIST_STATUS`` through a two-stage synchronizer on ``tck`` when it runs
again; a request held back behind an earlier acknowledge passes four rising edges of ``tck``
after that acknowledge falls. The integration notes repeat it for the board's JTAG host, and the
design review table lists it as P7. No RTL changed.

The test
--------

``mbist`` gained three cases at its end, after every figure that it prints, with ``tck`` stopped
low by the bench (``tck_hold``):

- ``tck`` stopped at the rising edge that leaves Update-DR of a request: ``STATUS`` shows no run
  2 us later.
- One more rising edge, then ``tck`` stopped again: ``STATUS`` shows the run, the run ends and
  the tables are initialized 20,847 ``pclk`` cycles later with ``tck`` still stopped, and
  ``BIST_STATUS`` reads 0x4001 (done, every memory passed) once ``tck`` runs again.
- The request cleared and set again with ``pclk`` stopped, so that the acknowledge of the run
  before is still high, two rising edges, then ``tck`` stopped and ``pclk`` started: ``STATUS``
  shows no run 2 us later, and shows the run four rising edges after ``tck`` resumes.

A copy of the RTL whose TAP passes the request on at the edge that leaves Update-DR
(``bist_request`` taking the shifted bit at the write) failed the first case and no other:
``BENCH FAIL: 1 of 125 checks failed``. The design passes all 125 checks of ``mbist``.

Sign-off on the bench with these cases (``--only lock,design,bench,coverage,mutants``, build
folder ``tckstop_bcm``, on the working tree of fe297f3 with the bench change): bench 17 of 17
items, ``bench_line_cycles`` 1,243 and ``bench_bist_cycles`` 20,527 as before, the twelve runs
35.4 s (``rtl_simulation_s``, default jobs, machine otherwise idle), coverage 99.07% of lines
(1,713 of 1,729) and 98.22% of branches (664 of 676) with the memory fault run, as on 635cf6d,
and 99.0% and 98.1% by the design's bench alone as the command rounds them, mutants 86.7% of all
(26 of 30) and 90.0% of control (18 of 20) by the design's bench alone, with the same survivors
as before (9, 25, 28; 91, 92).

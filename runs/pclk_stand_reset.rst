A configuration write while pclk stands through a reset
========================================================

Mutant survivor 18 of the sign-off draw removes the reset of the pixel side's configuration
acknowledge (``rtl/pem_spi_regs.v``, ``config_ack``). Earlier records called it invisible at the
pins. It is visible in a case that users of the chip meet: a sensor that starts ``pclk`` only
once it is configured, with the host's SPI clock well below its 25 MHz limit.

The case
--------

``rst_n`` pulses while ``pclk`` stands. The SPI domain leaves reset with ``sclk`` and takes a
write of ``CTRL``; the pixel domain stays in reset until ``pclk`` runs. In the design the
acknowledge is 0 after the reset, so the SPI side sends the write at once and it crosses within
a few ``pclk`` cycles once ``pclk`` starts, long before the initialization ends. With the
mutation the acknowledge keeps its value from before the reset. After an odd number of crossings
that value is 1, so the SPI side holds the send until it has seen the acknowledge clear, which
takes two to three ``sclk`` periods after ``pclk`` starts: at 250 kHz, 800 to 1,200 ``pclk``
cycles, and the first frame after the initialization runs with the reset value of ``CTRL``.

The interface description (Resets) now states the rule: a configuration write made while
``pclk`` stands after ``rst_n``, at any ``sclk`` rate, is applied before the initialization
ends, so it holds for the first frame that the chip accepts. The design already behaved so; no
RTL changed.

The test
--------

``clock_stops`` gained three cases (task ``pclk_stand_reset_write``). Each resets with both
clocks running, makes one or two configuration writes that cross, stops ``pclk``, pulses
``rst_n``, slows ``sclk`` to 250 kHz, writes ``CTRL.enable``, starts ``pclk`` and sends a flat
three-line frame 400 cycles later. It then checks ``FRAMES``, ``IGNORED``, ``CTRL`` and the
frames received:

=============================  ======================================================
Case                           Expected
=============================  ======================================================
enable 1, one write before     frame accepted and sent (``FRAMES`` 1, ``IGNORED`` 0)
enable 0, one write before     frame ignored and counted (``FRAMES`` 0, ``IGNORED`` 1)
enable 0, two writes before    as above
=============================  ======================================================

The first case shows that a frame 400 cycles after ``pclk`` starts is past the initialization,
so an ignored frame in the other two is due to the write alone.

Runs
----

A build of the bench by hand with the one mutation, beside one of the unchanged RTL, run
``+test=clock_stops`` with the same seed:

- unchanged RTL: ``BENCH PASS`` (207 checks);
- mutation: ``BENCH FAIL: 3 of 207 checks failed``, all in the case "enable 0, one write
  before": ``FRAMES`` reads 1, ``IGNORED`` 0, one frame received.

``signoff run --only lock,design,bench,coverage,mutants -j 8`` on commit 635cf6d (5 min 20 s)::

    PASS  bench        17 of 17 items passed, 63 s
    PASS  coverage     3 of 3 items passed, 64 s
            note: lines: 99.0% by the design's own bench alone, which is what binds at a release
            note: branches: 98.1% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 319 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 9 (all): ...
            note: survivor 25 (all): ...
            note: survivor 28 (all): ...

By the design's bench alone the draw is 26 of 30, which meets the bar of 26 that binds at a
release; with the memory fault run, which also catches survivor 1, it is 27 of 30 (90.0%), and
coverage with both benches 99.07% of lines and 98.22% of branches (``report.json`` of the run).

The twelve bench runs took 33.2 s and 27.1 s in two runs of ``--only lock,design,bench -j 1``
on 635cf6d (``rtl_simulation_s``); ``clock_stops`` took 1.1 s to 2.2 s of them. In the run with
coverage and mutants beside it, the bench noted 51 s.

The release run ``make signoff SIGNOFF_FLAGS=--release`` on 635cf6d (release_run.rst) gave the
same draw at a release: 26 of 30 (survivors 1, 9, 25 and 28), bar met, with the twelve runs at
31.9 s beside the other checks and gate simulation 24 of 24.

Survivors left
--------------

9, 25 and 28 change nothing that the pins show under the interface description (see
bist_fault.rst for each): 9 frees one label at the next row end instead of at its record's
return, within the window that the reference model allows; 25 acts only in scan shift, which the
RTL bench cannot see since the chains are inserted in the layout (the project's scan shift
simulation runs on the netlist); 28 opens the suppression window in cycles whose results no
column beat takes.

The two survivors of the control draw (18 of 20, bar 14), by reading the RTL and one run:

- 91 inverts the sequencer's ``ENTER`` match in the logic of ``port`` alone. ``port`` then
  clears in every state but ``RUN`` and ``ENTER`` instead of in ``ENTER``, and in ``RUN`` it
  follows the March as before; ``port`` reaches the memories only through ``bist_port`` in
  ``RUN``. The mutant's own build, run ``+test=mbist +signoff_mutant=91``, passed with every run
  a whole March (20,527 to 20,558 cycles). We found no input that shows it.
- 92 removes the saturation of ``RECORDS``. Showing it needs 65,536 records since the last
  clear, at least 524,288 ``pclk`` cycles at one record every eight cycles, some 3 to 5 s of the
  bench's 40 s budget at this machine's 100,000 to 200,000 cycles a second. The bench does not
  test it, and no bench run drives any of the 16-bit counters to saturation.
  Later: the bench's long run, outside the bench's list of runs, drives every count that a run
  can reach to its saturation and kills this mutant (The counts' saturation: the bench's long
  run); sign-off's mutant step does not run it.

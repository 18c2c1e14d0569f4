Memory self-test with injected faults
=====================================

Every earlier self-test run was on fault-free memories, so no run had shown that a March
miscompare sets the right fail flag and that the flag holds to the end of the run. The sign-off
mutant draw found this gap: survivor 1 inverts the clear condition of row buffer 1's fail flag,
so the flag drops again one cycle after a miscompare, and no bench run could tell. The design's
bench may not reach inside the design, so a fault cannot be injected there. We added a fault run
of our own (``make bist-fault`` on the final netlist, ``make bist-fault-rtl`` on the RTL in CI),
which sign-off now also runs as a second bench (see below).

The run starts four self-tests through the TAP and compares the whole ``BIST_STATUS`` word after
each. The second holds one read data bit at 0 in row buffer 0, the parent table and record
memories 1, 3 and 5, and the third holds one bit at 1 in row buffer 1, record memories 0, 2 and 4
and the descriptor memory. A bit is held on both ports of a two-port memory. The last element of
the March reads 0 at every address, which passes for a bit held at 0, so only a flag that holds
from the first miscompare to the end reports the fault.

Result
------

The final netlist of the layout from the whole sign-off on commit ab2ce37 (the RTL and the flow
are unchanged since), in the four-state simulator with the kit's cell and SRAM models (44 s)::

    run no fault: BIST_STATUS 0x4001 after 20630 cycles
    run even memories, a bit held at 0: BIST_STATUS 0x0555 after 20630 cycles
    run odd memories, a bit held at 1: BIST_STATUS 0x22a9 after 20630 cycles
    run no fault again: BIST_STATUS 0x4001 after 20630 cycles
    BIST FAULT PASS: each held bit failed its own memory and no other

Each memory's flag is set exactly when its own bit is held, the all-passed bit 14 drops, and the
next run clears the flags. The RTL gives the same four lines in 5 s.

Self-tests
----------

=====================================================  =============================================
Damaged input                                          Result
=====================================================  =============================================
Netlist, row buffer 1's fail flag data input tied low  odd run 0x22a1 (bit 3 missing), run fails
RTL, the fail flag's clear condition inverted          both faulty runs 0x4001, run fails
=====================================================  =============================================

The RTL damage is the change of mutant survivor 1, applied in every collar. The fault run
catches it.

A second sign-off bench
-----------------------

The first version forced the memories' read data by hierarchical name, which works in the RTL
and in the final netlist but not in the mutant build, where sign-off flattens the design and
keeps the memories under escaped names. The run now binds a probe into each of the three memory
models; each probe finds its memory by the names in its instance path (``u_rowbuf0``,
``u_tile[3]``, ``u_desc`` and so on), which are the same in all three forms, and holds its bit
while the bench's ``fault_set`` names its set (commit aa507b9). The RTL and the final netlist
give the same four lines as before, and both self-tests still fail.

``signoff/pem_chip.toml`` lists the run under ``[[extra_bench]]``. Sign-off counts such a bench
for coverage and mutants only, and not at a release. A run of ``--only coverage,mutants`` on
that configuration (``-j 8``, 285 s for the mutants) gave::

    PASS  mutants      2 of 2 items passed, 285 s
            pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
            pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
            note: all: 83.3% by the design's own bench alone, which is what binds at a release

Survivor 1 is caught by the fault bench. The four that remain change nothing that the pins show
under the interface description, and stand as listed weaknesses: 9 frees label 131 at the row end
after its record is read, which the reference model accepts as the latest release of a closed
label; 18 keeps the configuration acknowledge through a reset only while ``pclk`` stands, and the
SPI side then waits for it; 25 ties the status snapshot's clock gate test enable low, which acts
only in scan shift; 28 opens the suppression window in the eight cycles before column 0, whose
results no column beat takes. Coverage rose from 98.96% / 98.08% to
99.08% / 98.22% of lines and branches (98.96% / 98.1% by the design's bench alone). At a release
the mutant bar binds on the design's bench alone, where it is 25 of 30, one short.

Survivor 18 was later shown to change what the pins show: with ``pclk`` standing through a reset
and a slow ``sclk``, a configuration write misses the first accepted frame. The design's bench
now has that case and catches it, which brings the draw to 26 of 30 by the design's bench alone
and 27 of 30 with this run (pclk_stand_reset.rst).

Not covered
-----------

A held read bit is a coarse fault. The run shows the compare, the flags and the status word. It
says nothing of which cell faults March C- detects, which is a property of the algorithm.

Whole sign-off with the fault bench
-----------------------------------

``make signoff`` on commit 86ffa82 (eight threads, the layout of f31f055 up to date, so only
sign-off, the project's checks and the hand-off views ran; 72 minutes on a busier machine than
before: LVS took 3,104 s and DRC 3,696 s, against 1,752 s and 3,336 s in the first whole run)
ended::

    PASS  bench        17 of 17 items passed, 175 s
    PASS  coverage     3 of 3 items passed, 280 s
    PASS  slack        96 of 96 items passed, 629 s
    OPEN  routing      5 of 6 items passed, 783 s
    PASS  ir           2 of 2 items passed, 1271 s
    PASS  gatesim      24 of 24 items passed, 1933 s
    PASS  mutants      2 of 2 items passed, 2399 s
    PASS  lvs          24 of 24 items passed, 3104 s
    PASS  drc          3 of 3 items passed, 3696 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN pem_chip (not signed off): 29 passed; open: routing; not applicable: frozen,
    rebuilt, levels, faults

    setup/func/slow_1p08V_125C    0.44017 ns, pix_data[5] to u_core.u_front.pixel_in[5]
    hold/func/fast_1p32V_m40C     0.10164 ns, u_core.u_tap.stale to u_core.u_tap.bist_request
    output_setup/func/slow        0.56878 ns, res_data[0]
    output_hold/func/fast         0.55438 ns, res_valid
    drop/VDD 0.31042 %, drop/VSS 0.25367 %; power_mw=78.651

The only open item is the locked top-layer limit of ``signoff/pending``. The record check
compared the 17 figures of ``runs/signoff.csv`` and found each within its bound. The project's
checks passed as before (insertion 3.115 ns, skew 0.470 ns, hold cells 1.75%, 8 chains, 22,850
four-state samples, the fault run on the final netlist) and so did every self-test.

The bench check noted that its runs took 48 s in all beside the other checks (34.3 s in the run
of f31f055). Run alone, ``signoff --only bench`` gave 39.5 s at the default job count and 39.8 s
at one job (``rtl_simulation_s``). The bench is unchanged, so the rise follows the machine's
load and speed; it stands at the bound.

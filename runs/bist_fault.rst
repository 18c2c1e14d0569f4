Memory self-test with injected faults
=====================================

Every earlier self-test run was on fault-free memories, so no run had shown that a March
miscompare sets the right fail flag and that the flag holds to the end of the run. The sign-off
mutant draw found this gap: survivor 1 inverts the clear condition of row buffer 1's fail flag,
so the flag drops again one cycle after a miscompare, and no bench run could tell. The bench that
sign-off runs may not reach inside the design, so a fault cannot be injected there. We added a
fault run of our own (``make bist-fault`` on the final netlist, ``make bist-fault-rtl`` on the
RTL in CI).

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
catches it. Sign-off's mutant count does not include this run, so ``mutants:all`` stays at 25
of 30.

Not covered
-----------

A held read bit is a coarse fault. The run shows the compare, the flags and the status word. It
says nothing of which cell faults March C- detects, which is a property of the algorithm.

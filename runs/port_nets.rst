Port nets in the router's timing
================================

The routed stages' reports showed a setup miss that sign-off never saw: -2.825 ns on
``res_ready`` into ``res_valid`` and -57.7 ns of TNS in the ECO stage, where sign-off had
+0.540 ns on the same path. The router's extraction gave each of the 47 port nets about 1.6 pF
of wire::

    Net res_ready
     Pin capacitance: 0.19-0.24
     Wire capacitance: 1.62

A port net runs from the bond pad to the pad's outer pin and has no wire of its own. The
extractor counted the two cells' pin metal as wire, and the board's driver then took 1.8 ns to
charge it, so ``pclk`` and every input arrived about 1.9 ns late at the slow corner. Paths
between registers did not move, because both clock edges share the ``pclk`` port, but paths from
an input that the host times against ``rclk`` did. The ECO stage's routed setup rounds chased
the miss: one round was kept for its TNS gain and sized 20 cells down, among them delay cells on
the pixel inputs, which became ``sg13g2_buf_1`` (for example ``hold11397`` and ``hold11398`` on
``pix_data[5]``).

Fix
---

After each extraction the flow now writes a small SPEF of the port nets without wires, each a
lumped net with only its pins, and reads it back (commit f88a161). The routed setup rounds
extract on their own, without that correction, so the ECO stage calls them only for a setup
miss that remains on the corrected extraction (commit f31f055). Placement, the clock tree and
routing are unchanged. The flow rebuilt the same DEF and GDS twice from the tree stage on.

Before and after
----------------

================================  ==============================  ==============================
Figure                            ab2ce37                         f31f055
================================  ==============================  ==============================
ECO stage, setup WNS (flow)       -2.825 ns                       +0.456 ns
ECO stage, setup TNS (flow)       -57.7 ns                        0
Hold cells                        1,603                           1,580
Sign-off setup, slow corner       +0.540 ns, res_ready            +0.440 ns, pix_data[5]
Sign-off hold, fast corner        +0.102 ns, TAP                  +0.102 ns, TAP
Pixel inputs, setup / hold        +1.436 / +0.610 ns              +0.441 / +0.550 ns
================================  ==============================  ==============================

The sign-off figures of ab2ce37 come from its whole run, those of f31f055 from the whole run
below (``signoff --only slack,electrical`` had given the same before it). The pixel input
figures come from a session of the router's timer with sign-off's SPEF and the mode constraints, worst over
the pixel ports (setup at the slow corner in func, hold at the fast corner in shift).

The setup margin fell by 0.1 ns, and the worst path is now a pixel input. The kept round had
shortened some of the pixel inputs' delay chains for a miss that did not exist. Without it
those chains keep the delay that the tree stage's hold repair gave them, which is more than
their window needs: ``pix_data[5]`` has +0.44 ns of setup at the slow corner and 1.94 ns of
hold slack at the fast corner in the functional mode. This stands as a known weakness.

Tried and rejected
------------------

We also left the pixel inputs out of the tree stage's hold repair, so that the routed stages,
with one scene for each mode and corner, would pad them. The global-route stage then padded
them about as much (-2.62 ns of hold before its repair), setup improved only to +0.473 ns, and
sign-off hold fell to +0.063 ns on a parent table write enable at the fast corner. We kept the
tree stage as it was. A setup repair by sizing alone with a 1 ns margin in the ECO stage gained
0.08 ns in the flow's view and was not taken either.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` on commit f31f055 (70 minutes at eight threads, the layout
already built) ended::

    SIGNOFF OPEN pem_chip (not signed off): 27 passed; open: mutants, routing; not applicable:
    frozen, rebuilt, levels, faults, record
    figures: ... power_mw=78.651 period_ns=10 setup_slack_ns=0.44017 hold_slack_ns=0.10164 ...

The open items are the two of ``signoff/pending``. IR drop stayed at 0.31% (VDD) and 0.25%
(VSS), DRC clean, LVS 24 of 24, gate simulation 24 of 24, and the bench took 34.3 s beside the
other checks. The project's own checks passed (insertion 3.115 ns, skew 0.470 ns, hold cells
1.75% of the cell area, scan shift on 8 chains, 22,850 four-state samples, the self-test fault
run) and so did every self-test, except that the test-pin map check failed because
``doc/test_pins.rst`` still counted the old delay cells on the scan inputs. We generated it again
from the new netlist, and the check then passed. The run wrote the hand-off views again from
this layout and renewed ``runs/signoff.csv``.

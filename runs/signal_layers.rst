Signal layers
=============

The requirement (Requirements, item 6, Die and floorplan): signals route on Metal1 to Metal5, and
TopMetal1 and TopMetal2 carry power. Sign-off's routing check has a top-layer item that counts
every net with a wire or a port pin above the locked top layer. A chip's ports are its bond
pads, which the kit draws on TopMetal2 and the pad ring joins to the pad cells, so the item
counts the 43 signal pads' nets on every layout with a pad ring, and no value of the locked
limit both holds for the pads and still bounds the routing. The item therefore stands in
``signoff/pending`` as the command's (a ``tool:`` row), and the project's own check below stands
in for it.

The check
---------

``make signal-layers`` (``scripts/signal_layers.tcl``) reads the final database and, for every
net that is not a supply, decodes every routed wire and special wire: each path, rectangle and
via, a via counted under its upper layer. Any of them above Metal5 fails the check. A port pin
above Metal5 passes only where it lies inside a bond pad (a cover cell) of its own net; any
other fails. The check also fails when it decodes no wire at all, as on an unrouted database.

``make signal-layers-selftest`` (``scripts/signal_layers_damage.tcl``) writes a copy of the
final database with two faults, a 20 um TopMetal1 path added to the first routed core net and a
second TopMetal2 pin for port ``jtag_tdi`` at the die's centre, and must see the check fail and
name both. Both targets run in ``make signoff``.

Result on the final database
----------------------------

``make signal-layers`` on commit 6e51964, on the final database of the layout of f31f055::

    signal nets 64758, with routed wires 64715, shapes and vias decoded 1617996 (vias under their upper layer)
      Metal1     227168
      Metal2     819955
      Metal3     432946
      Metal4     97864
      Metal5     40063
    port pins above Metal5 on bond pads of their own nets: 43
    SIGNAL LAYERS PASS: no signal wire or via above Metal5

The 43 nets without a routed wire are the signal pads' nets, each a bond pad joined to its pad
cell by overlap. The self-test on the same commit::

    ABOVE wire _001_: path on TopMetal1
    ABOVE port pin jtag_tdi on TopMetal2 at (1341.000, 1341.000) um, on no bond pad of its net
    SIGNAL LAYERS FAIL: 2 shapes above Metal5

and on the placed database (``5_dpl.odb``, no wires yet) the check fails with ``SIGNAL LAYERS
FAIL: no routed signal wire was decoded``.

Not covered
-----------

The check reads the database that the GDS is written from, not the GDS itself; the GDS merge adds
cells' own layouts, fill and the seal ring, none of which is on a signal net of the database.
Sign-off's LVS compares the GDS with the netlist.

Whole sign-off with the check
-----------------------------

``make signoff`` on commit f4bb038 (eight threads; the GDS was merged again because its make
rules changed, and ``strmcmp`` finds no difference in geometry from the GDS before, whose file
differs only in 4,864 bytes of dates; the rest of the layout was up to date), 75 minutes::

    CLOCK CHECK PASS: insertion 3.115 ns, skew 0.470 ns
    HOLD SHARE PASS: 1.75 % of the cell area
    SIGNAL LAYERS PASS: no signal wire or via above Metal5
    SCAN SHIFT PASS: 8 chains
    X CHECK PASS: res_valid, spi_miso, jtag_tdo and rclk known at all 22850 samples
    BIST FAULT PASS: each held bit failed its own memory and no other
    signal layers self-test: the TopMetal1 path and the port pin off its pad fail
    antenna probe of build/pnr/final.gds (top pem_chip): 31 rules, 0 markers, 2462 s
    PASS  bench        17 of 17 items passed, 247 s
            note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
    OPEN  routing      5 of 6 items passed, 760 s
            fail top_layer: 43 nets above Metal5: jtag_tdi on TopMetal2 at 2043.000 105.000 um, ...
    PASS  mutants      2 of 2 items passed, 2469 s
    PASS  drc          3 of 3 items passed, 4110 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN pem_chip (not signed off): 29 passed; open: routing; not applicable: frozen,
    rebuilt, levels, faults

Every figure equals that of the whole run on 5796159. The bench's 53 s is this machine's on
this day: ``signoff run --only lock,design,bench -j 1`` on the same commit, with nothing else
running, gave 42.1 s and then 48.4 s (31.9 s and 33.5 s on earlier days on a machine of the
same kind).

Whole sign-off after the sensor change of the bench
---------------------------------------------------

Commit f0dc6d5 has the bench's sensor drive its pins at the falling edge of pclk, from values
that its sequence chose at the rising edge, in place of three delayed assignments a cycle. The
pin sequence is the same. ``make signoff`` on f0dc6d5 (eight threads, layout up to date),
68 minutes::

    SIGNAL LAYERS PASS: no signal wire or via above Metal5
    antenna probe of build/pnr/final.gds (top pem_chip): 31 rules, 0 markers, 2372 s
    PASS  bench        17 of 17 items passed, 108 s
            note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 290 s
    OPEN  routing      5 of 6 items passed, 906 s
    PASS  gatesim      24 of 24 items passed, 1520 s
    PASS  mutants      2 of 2 items passed, 2569 s
    PASS  drc          3 of 3 items passed, 3855 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN pem_chip (not signed off): 29 passed; open: routing; not applicable: frozen,
    rebuilt, levels, faults

Coverage (99.07% / 98.22%), mutants (26 of 30, control 18 of 20, the same survivors) and every
recorded figure are those of f4bb038. ``signoff run --only lock,design,bench -j 1`` on f0dc6d5
right after, with nothing else running, gave 29.1 s and 36.4 s for the twelve runs.

The top-layer item under sign-off 1.6d
--------------------------------------

``signoff run signoff/pem_chip.toml --only routing`` (sign-off 1.6d, commit cd0c0c8, the layout
of f31f055; 240 s), the ``tool:`` row tried again under the sign-off command's current
version::

    OPEN  routing      5 of 6 items passed, 240 s
            fail top_layer: 43 nets above Metal5: jtag_tdi on TopMetal2 at 2043.000 105.000 um,
            jtag_tdo on TopMetal2 at 2171.000 105.000 um, jtag_tms on TopMetal2 at 1788.000
            105.000 um, pclk on TopMetal2 at 105.000 1405.000 um, pix_data[0] on TopMetal2 at
            105.000 639.000 um and 38 more [open: tool: ...]

The item still counts the bond pads' port pins, so the row stays in ``signoff/pending``; the
release run on c7d8b98 (release_run.rst) failed on it alone.

Tried again on 83e3fda, still under sign-off 1.6d (``--only routing``, the layout of f31f055;
245 s), with the same result: ``OPEN routing 5 of 6 items passed``, the same 43 nets, and the
release run on 916aca1 (release_run.rst) failed on this item alone.

Tried again on fe297f3 in a new session, still under sign-off 1.6d (``--only routing``, build
folder ``routing_check_s20``, the layout of f31f055; 208 s): ``OPEN routing 5 of 6 items
passed``, the same 43 nets on TopMetal2, all of them port pins on bond pads.

Tried again on the new layout of e5dfe08, still under sign-off 1.6d, in the whole run with
``--record`` on a5ea6f4 (``OPEN routing 5 of 6 items passed``) and in the release run on
2c1db24 (``FAIL routing 5 of 6 items passed``): the same 43 nets on TopMetal2, all of them port
pins on bond pads. The project's check on that layout decoded 1,587,866 shapes and vias of
64,125 routed signal nets and found none above Metal5 (``SIGNAL LAYERS PASS``).

Tried again in a new session on 1106639, still under sign-off 1.6d. The layout was rebuilt from
an empty build folder by ``make final`` at eight threads (13 minutes; the RTL and the layout's
inputs are those of e5dfe08, and the wire length, 3.7067e+06 um, equals the record's). ``signoff
run --only routing`` (build folder ``routing_check_29``, 211 s) gave ``OPEN routing 5 of 6 items
passed`` with the same 43 nets on TopMetal2, all of them port pins on bond pads, and ``make
signal-layers`` on that layout decoded 1,587,866 shapes and vias of 64,125 routed signal nets and
found none above Metal5 (``SIGNAL LAYERS PASS``).

Antenna probe on the GDS without diode credit
=============================================

Sign-off judges antennas from the layout database and the LEF views' antenna values. A net
that crosses into a block whose abstract has no antenna values can break the rule in the GDS
while that check passes, and the kit's own antenna deck passes most such nets, because it counts
a diode that only a higher metal joins. We ran a stricter copy of the kit's antenna deck once on
the GDS, to see whether the layout has such nets.

The copy gives no net credit for a diode unless the diode is already joined at the layer being
checked, so every gate without a diode on its lower layers is held to the ratio of 200. It ran
in KLayout on ``build/pnr/final.gds`` of commit 19939b5 (the layout of 9491f5a), outside make,
in 29 minutes on one core with 3.3 GB at its peak.

Result
------

No marker in any of the 31 categories (Ant.a to Ant.i, every metal and via level)::

    items 0

The same copy, run on a small test layout with a 700 um Metal1 strip on the input of an
``sg13g2_inv_1`` (a ratio of about 950), gave 14 markers, Ant.b on every level from Metal1 to
TopMetal2. So the empty result on the chip is a finding and not a probe that cannot fail.

Why it is clean
---------------

The three SRAM LEFs carry antenna values on their pins, so the flow's antenna repair and
sign-off's check already see the gates and diffusion inside the macros. The pad cells' LEF has
none, and sign-off says so in its antenna check::

    note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bondpad_70x70,
    sg13g2_IOPadOut16mA

The probe reads the output pads' gates from their layout in the GDS, and it finds no violation on
the 20 nets into the output pads either. At that time the probe was not part of ``make signoff``.

The probe as a make target
--------------------------

The layout changed at commit f31f055 (the ECO stage's routed setup rounds), and the probe above
had not run on it. The probe is now ``make antenna-probe`` (``scripts/antenna_probe/probe.py``),
and ``make signoff`` runs it beside its other checks. The script writes the stricter copy of the
kit's deck into the build folder at each run, stops if any of the three lines that it changes is
missing or repeated in the kit's deck, and fails on a marker, a run that ends with an error or
does not finish within two hours, and a report that is missing or cannot be read.

``make antenna-probe-selftest``, which CI runs too, builds three small layouts from the kit's
``sg13g2_inv_1`` and ``sg13g2_antennanp`` cells (``scripts/antenna_probe/test_layout.py``), each in
a few seconds:

===============================================================  ============  ==============
Layout                                                           Kit's deck    Probe
===============================================================  ============  ==============
700 um Metal1 strip on the inverter's input (ratio about 950)    14 markers    14 markers
The same strip with a diode that only Metal2 joins               0 markers     14 markers
10 um Metal1 strip (ratio about 14)                              0 markers     0 markers
===============================================================  ============  ==============

The second row shows the difference from the kit's deck, which counts the diode for the whole
net. The kit's deck column was run once by hand, outside make.

``make antenna-probe`` on ``build/pnr/final.gds`` of the layout of f31f055 (the GDS rebuilt on
commit dc179ac, sha256 986106bb923d8026...), with the probe's files equal to commit 5796159,
took 31 minutes 34 s on one core with 3.4 GB at its peak::

    antenna probe of build/pnr/final.gds (top pem_chip): 31 rules, 0 markers, 1893 s
    ANTENNA PROBE PASS

Whole sign-off with the probe
-----------------------------

``make signoff`` on commit 5796159 (the layout of f31f055 up to date, so only sign-off, the
project's checks, the probe and the hand-off views ran; eight threads for sign-off and four for
the probe) took 63 minutes 46 s. The probe ran beside the rest and took 2,080 s there::

    antenna probe of build/pnr/final.gds (top pem_chip): 31 rules, 0 markers, 2080 s
    ANTENNA PROBE PASS
    antenna probe self-test: both long strips fail and the short one passes

Sign-off's verdict and figures are those of the runs before, with the record passing::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN pem_chip (not signed off): 29 passed; open: routing; not applicable: frozen,
    rebuilt, levels, faults

The own checks gave the same figures (insertion 3.115 ns, skew 0.470 ns, hold cells 1.75%, scan
shift through 8 chains, 22,850 samples known, the test-pin map up to date, the fault run passing),
and each self-test failed its damaged input. The bench took 39.8 s (``rtl_simulation_s``).

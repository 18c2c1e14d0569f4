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
the 20 nets into the output pads either. The probe is not part of ``make signoff``;
it would have to run again after a layout change.

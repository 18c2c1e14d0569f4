Third routed layout: result fence and clock lag
===============================================

The second routed layout (record: Second routed layout) missed setup by 1.13 ns on ``res_ready`` and had
nine scan-enable pins of the result registers over the slew limit. Two layouts followed, each
built with ``make final`` at eight threads and timed with ``signoff --only
slack,electrical,clocks`` (runs t1 and t2 in the build folder).

Commit 53dc303 (layout timed at 10ba9ba):

- A fence of 30 x 151 um at the top of the result channel, beside the ``res_ready`` pad, holds
  the 69 cells from that pad to the first flip-flops (21 flip-flops: the output registers, the
  output state and the FIFO read pointer). The cone is traced in the placement step, after the
  scan swap has replaced the flip-flops; traced at the floorplan, the swap had dropped the
  flip-flops from the fence.
- Nine buffers between the root and the trees hold the register and SRAM trees 1.16 ns behind
  the ``rclk`` tap. The fenced registers are kept within 0.08 ns of the tree's mean.
- The SRAM lead aims at 0.35 ns with a tolerance of more than half a buffer step; at 0.4 ns and
  a tolerance of 0.05 ns the loop alternated between the trees and added 1.2 ns to both.
- Design repair runs again after setup and hold repair at global route with a 10% slew margin.
- The macro keep-out is 3 um in y (NW.b1, see the design review table, P6).

Commit 58775c4: the clock tree stage leaves the result outputs out of its hold repair (P5). In
t1 that repair had put a 0.8 ns delay cell on the ``res_data[12]`` output and left it 0.076 ns of
setup.

=========================================  ================  ================  ================
Figure                                     43dbacd           10ba9ba (t1)      58775c4 (t2)
=========================================  ================  ================  ================
Setup, slow, func                          -1.128 ns         +0.076 ns         +0.540 ns
``res_ready`` setup, slow                  -1.128 ns         +0.491 ns         +0.540 ns
Result outputs setup, slow                 +0.85 ns          +0.076 ns         +0.569 ns
Result outputs hold, fast                  -                 +0.608 ns         +0.554 ns
Hold, worst over modes and corners         +0.084 ns         +0.101 ns         +0.102 ns
Slack items passed                         93 of 96          96 of 96          96 of 96
Electrical items passed                    41 of 46          46 of 46          46 of 46
pclk insertion / skew (own check)          2.115 / 0.395 ns  3.134 / 0.456 ns  3.146 / 0.470 ns
Register mean, SRAM lead (own check)       -                 2.969, 0.256 ns   2.977, 0.275 ns
``rclk`` at its pad's input (own check)    -                 0.885 ns          0.878 ns
Hold-cell share (own check)                1.93%             1.85%             1.76%
Router violations, antennas                0, 0              0, 0              0, 0
Utilization after placement                59.7% (routed)    58.4%             58.4%
=========================================  ================  ================  ================

The ``res_ready`` slack and the result outputs' setup slack add up to a sum that the clocks'
positions do not change, since ``rclk`` and the result registers hang on the same root: the lag
only shares it out. In t2 both keep about 0.55 ns, and the outputs' hold at the fast corner has
0.55 ns as well.

Global routing of the 58775c4 layout left 274 gcell edges above the adjusted capacity (the
layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above) by 331 tracks in all, every
one with free tracks below the real capacity, most at the west end of record tiles 4 and 5, where
the event bus meets the lane strips; detailed routing finished with no violation.

A trial of the 58775c4 change at four threads in a scratch folder gave the same sign-off figures
as the build at eight threads (setup +0.54006 ns, hold +0.1017 ns).

The router's own reports of these layouts read setup at -2.8 ns on ``res_ready``; the tool notes
(section Router timing views) give the cause, the extraction of the port nets over the bond
pads, and sign-off's timing is the one that counts. DRC, LVS and gate simulation come from the
whole sign-off run on 58775c4's layout (record: First whole sign-off run).

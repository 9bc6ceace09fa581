Top floorplan and placed timing
===============================

Both levels were floorplanned and placed again with the flow in ``flow/``,
on netlists of the RTL at a FIFO depth of 24 (partition 21,390 cells, top
with its switches and reorder buffers kept as modules). Slack is at the slow
corner with ideal clocks, 5% OCV and the SDC's uncertainty, after timing-driven
global placement, repair of slew and load, and legal placement. Overflow is
from the trial global route that placement reports.

Cause
-----

The first placement (``runs/first_placement.rst``) sized the top from its
cell area at 56% and took the width from that, so the die grew to 340 um and
the channels between the SRAM pairs to 15.6 um. Nothing held a switch
together, and the worst gated ``clk_fast`` paths ran from the partitions into
stage-2 switches whose cells had spread toward the stage-3 switches and the
reorder buffers.

Fix
---

The SRAM row now sets the width. Every SRAM stands alone between two
channels of 9.93 um, which gives a die 369.36 um wide, and the partition is
made 79.92 um wide so that its gaps are 9.94 um. Its height follows from
its area at 62% (77.22 um). A north strip of 9.61 um over the SRAM row takes
the array-link logic. ``flow/README.rst`` has the derivation.

The stage-2 and stage-3 switches are held in placement regions by instance
name. We got there in steps, each judged on the placed paths:

1. New floorplan without regions. The worst path ran from ``u_part3`` into
   ``g_stage2[1].g_half[0].u_switch`` through seven slew buffers (about
   400 ps of wire), so the switch stood far from its partitions.
2. Regions for whole switches and for the reorder buffers' slot and packer
   registers, sized to the channels. Legal placement failed (DPL-0036),
   because the placer keeps every other cell out of a region and repair
   added 35% to the cells outside them.
3. Regions holding only the registers of the switches. It also failed to
   legalize, and global placement saw -515 ps, since the gates were pulled
   away from their registers.
4. Whole-switch regions, one shared region for all four stage-3 switches
   and none for the reorder buffers. TNS fell by a factor of five, but each
   stage-3 switch spread over its shared region and its input buffer enables
   ran through a chain of 13 repair buffers (-291.7 ps, stage 2 to stage 3).
5. One region per stage-3 switch (a quarter of the middle channel and the
   SRAM channel nearest to it), and stage-2 regions cut to the upper 40 um
   of their partition gap, since a 130 um tall region gave the same buffer
   chain in stage 2. Repair measured 23% on these runs, and the outline now
   allows for it, which raised the die to the 10 um strip limit.

Results
-------

================================ ==================== ======================
figure                           first placement      now
================================ ==================== ======================
top die (um)                     340.42 x 136.08      369.36 x 140.94
partition die (um)               63.72 x 82.08        79.92 x 77.22
SRAM row channels (um)           15.57                9.88 to 9.96
partition row gaps (um)          17.50                9.94
horizontal channel (um)          9.8                  9.95
north strip (um)                 (none)               9.61
top utilization                  62.3%                58.4%
partition utilization            61.7%                61.7%
clk_fast_gated WNS (ps)          -361.5               -55.6
clk_fast_gated TNS (ps)          -298,238             -871.0 (21 endpoints)
top overflow (gcell edges)       12,270               5,917 (7,425 tracks)
floorplan check, top             FAIL                 PASS
================================ ==================== ======================

The first placement ran on the netlists before the FIFO depth of 24, so its
column compares layouts, not netlists. On the same netlists as the final
run, the new floorplan without regions (step 1) placed at -276.7 ps and
-334,184 ps TNS (1,964 endpoints), with 2,292 overflowing gcell edges.

Slack per clock of the final placement:

=============== ========== ========== ========== ========== ==========
clock           top WNS    top TNS    part. WNS  part. TNS  period
=============== ========== ========== ========== ========== ==========
clk_fast        106.4      0          74.0       0          888.9
clk_fast_gated  -55.6      -871.0     (none)     (none)     888.9
clk_div2        145.4      0          357.4      0          1,777.8
clk_div4        202.9      0          337.2      0          3,555.6
lnk_clk0 to 7   1,086.0    0          989.1      0          3,200.0
pclk            5,266.1    0          (none)     (none)     10,000.0
=============== ========== ========== ========== ========== ==========

Cells of the top by area of the floorplan (the check counts 11,390 of
19,507 um2):

================================ ========== ========== ===========
area                             cells um2  area um2   utilization
================================ ========== ========== ===========
south gap                        40         798        5.0%
partition gaps                   2,082      3,836      54.3%
horizontal channel               2,428      3,674      66.1%
SRAM channels and pockets        4,522      7,648      59.1%
north strip                      2,319      3,550      65.3%
================================ ========== ========== ===========

The worst top path is the hop from stage 2 to stage 3. About 145 ps goes on
the wire and its buffers from switch (0, 1), at the gap between partitions
0 and 1, to switch (1, 0) east of the middle, and 540 ps on the input
compare of stage 3::

   0.0    0.0 ^ g_stage2[0].g_half[1].u_switch/out_data[14]$_DFFE_PP_/CLK
 114.8  114.8 v g_stage2[0].g_half[1].u_switch/out_data[14]$_DFFE_PP_/QN
  46.8  258.4 ^ g_stage2[0].g_half[1].u_switch/rebuffer24571/Y (BUFx4f_ASAP7_75t_L)
  75.0  333.5 ^ g_stage3[1].g_output[0].u_switch/_3378_/Y (AO32x2_ASAP7_75t_L)
  ...
   0.0  876.0 ^ g_stage3[1].g_output[0].u_switch/input_horizon[11]$_SDFFE_PP0P_/D
                -55.6   slack (VIOLATED)

The 21 failing endpoints are:

====================================== ========= ==========
from, to                               endpoints worst (ps)
====================================== ========= ==========
stage-2 switch, stage-3 switch         12        -55.6
``scan_in`` port, partition 2 or 3     4         -53.8
partition, stage-2 switch              4         -30.7
stage-3 switch, reorder slot register  1         -14.1
====================================== ========= ==========

The scan inputs enter on the west edge and are timed in the functional mode
into partition scan pins 220 to 320 um away. The trial global route leaves 3.5% of the die
above capacity, mostly on M6 (3,908 of 10,369 in the final congestion
report), with the tightest spot at (118.6, 96.9) um in the horizontal
channel::

   [INFO GRT-9011] Tightest area (118.6, 96.9) (120.8, 99.2) um: 145% of what detailed routing can fill; 3.5% of the die is above 100%.

The partition meets every clock, and its trial route has no overflow. Its
worst ``clk_fast`` path stays inside the stage-1 switch
(``u_stage1.switch_mark[4]`` to an input buffer mask, 74.0 ps).

The floorplan check passes at both levels, and its north strip rule fails
on the placed top with the die stretched by 4 um::

   FAIL north strip: 13.072 um high, limit 10

Open
----

* ``clk_fast_gated`` at the top misses the -44 ps target by 11.6 ps on the
  hop from stage 2 to stage 3, with the switches where the floorplan puts
  them. A repeater stage between the stages would take the wire out of the
  path.
* The top lands at 58.4%, not 56%, because repair adds 23% and the 10 um
  strip caps the die height. It is inside the check's 3 points.
* The reorder buffers have no region. Their slot controllers are placed by
  wire length alone, and no region keeps the packers in the north strip.
* The horizontal channel is congested, as above. Routing, clock trees and
  hold were not run, so these are placement estimates, and SRAM timing rests
  on typical-only models.

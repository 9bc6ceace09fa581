First placement of both levels
==============================

Both levels were taken through the floorplan and timing-driven global
placement with the flow in ``flow/``, on the synthesized netlists of the
current RTL and the project's functional SDC. Slack is at the slow corner
with ideal clocks, 5% OCV and the SDC's uncertainty. The top was placed on
the 55,087-cell netlist, with the abstract of the placed partition.

Results
-------

======================== ================ ==========================
figure                   sfh_ingress      sainfoin_hd
======================== ================ ==========================
die (um)                 63.72 x 82.08    343.01 x 133.92
placed utilization       61.7% of core    62.2% of die less macros
clk_fast WNS, TNS (ps)   87.3, 0          -48.1, -54.5
clk_fast_gated (ps)      (none)           -531.4, -208,379
clk_div2 WNS (ps)        222.2            2.6
clk_div4 WNS (ps)        337.1            12.6
lnk_clk WNS (ps)         911.2            1,024.7
pclk WNS (ps)            (none)           5,171.1
global route overflow    0                15,098 (10,562 on M6)
floorplan check          PASS             FAIL
======================== ================ ==========================

Partition
---------

The partition meets every clock. Its worst clk_fast path runs inside the
stage-1 switch, from ``u_stage1.input_horizon[21]`` to
``u_stage1.horizon_sent[2]`` through 20 cells and no repair buffer, with
87.3 ps to spare. The trial global route uses 28% of M2 to M5 with no
overflow.

The outline is sized from the cell area as it will be with scan flops, since
the swap comes after the outline is fixed and adds 13% here. Sized from that
area alone, the first placement landed at 63.8%, because repair adds about
3%. The outline now allows 3% for repair, and placement lands at 61.7%.

Top
---

The top does not fit its floorplan. Its own cells take 8,868 um2 with scan
flops, twice the first estimate, so at 56% the die grows to 343 um and the
SRAM channels and partition gaps to 15.8 and 17.9 um. The check reports::

   FAIL utilization: 62.2% of the die less macros (10748 of 17288 um2), target 56 +- 3
   FAIL channels, SRAM row: widest 15.862 um, limit 10
   FAIL channels, partition row: widest 17.928 um, limit 10

Repair added 22% to the cell area, not the 10% allowed for, because the
stage-2 switches are pulled apart. The worst path stays inside one switch::

   Startpoint: g_stage2[0].g_half[1].u_switch.g_input[0].u_buffer.empty$_SDFF_PP1_
   Endpoint: g_stage2[0].g_half[1].u_switch.g_input[0].u_buffer.entry_want[4]$_SDFFE_PP0P_
   -531.4   slack (VIOLATED)

Its flops sit at x = 247 um, between partitions 2 and 3, while two of its
gates sit at x = 141 um, so the path crosses the die twice through 17 repair buffers. The
switch takes partitions 0 and 1 and feeds the stage-3 switch of the east
outputs, and nothing holds it together. A region for each switch would, but
the netlist is flat and only its registers keep their module names, so the
gates can't be assigned to one by name.

The failing clk_fast paths run from partition 3's scan outputs to
``scan_out[33]`` and ``scan_out[37]`` on the west edge, about 260 um away, which the
functional SDC times in one clk_fast period.

During bring-up the top grid had M6 straps over the whole die. The via stacks from the M2
rails to M7 could not pass the M6 straps of the other net, so rails in the
narrow channels were left without a connection, and the grid step stopped
with PDN-0179. M6 straps now run only over the partitions and SRAMs.

Open
----

* The latest top netlist (13,103 registers) stops at scan stitching: its core
  group needs more than the thirteen chains of 1,000 that its 54 scan ports
  allow.
* The top floorplan fails its channel and utilization limits, as above.
* Hold, the clock trees and routing were not run. Slack through the SRAMs
  rests on their typical-only models and is an estimate, as is the
  partition's timing view, which comes from its placed database.

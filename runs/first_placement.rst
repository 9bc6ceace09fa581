First placement of both levels
==============================

Both levels were taken through the floorplan and timing-driven global
placement with the flow in ``flow/``, on netlists of the current RTL made by
the project's synthesis script and with the project's functional SDC. The top
used the 56-port netlist (55,920 cells) and the abstract and slow timing view
of the placed partition. Slack is at the slow corner with ideal clocks, 5% OCV
and the SDC's uncertainty.

Results
-------

======================== ================== ==========================
figure                   sfh_ingress        sainfoin_hd
======================== ================== ==========================
die (um)                 63.72 x 82.08      340.42 x 136.08
placed utilization       61.7% of core      62.3% of die less macros
clk_fast WNS, TNS (ps)   87.3, 0            -129.7, -200.0
clk_fast_gated (ps)      (none)             -361.5, -298,238
clk_div2 WNS, TNS (ps)   222.2, 0           -28.0, -28.0
clk_div4 WNS (ps)        337.1              317.5
lnk_clk WNS (ps)         911.2              1,009.0
pclk WNS (ps)            (none)             5,283.6
scan chains (flops)      385 to 904         90 to 884
global route overflow    0                  12,270 (8,589 on M6)
floorplan check          PASS               FAIL
early sign-off           PARTIAL, all pass  PARTIAL, all pass
======================== ================== ==========================

The early sign-off of the top was run on an earlier placement of the
54-port netlist, with the partition's placed views.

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

With OpenROAD itself as the router, the same scripts placed the partition
with clk_fast at -8.1 ps, so the partition's scripts need nothing beyond
OpenROAD's commands. The top was not tried that way.

Top
---

The top does not fit its floorplan. Its own cells take 8,916 um2 with scan
flops, twice the first estimate, so at 56% the die grows to 340 um and the
SRAM channels and partition gaps to 15.6 and 17.5 um. The check reports::

   FAIL utilization: 62.3% of the die less macros (10933 of 17538 um2), target 56 +- 3
   FAIL channels, SRAM row: widest 15.572 um, limit 10
   FAIL channels, partition row: widest 17.496 um, limit 10

Repair added 23% to the cell area, not the 10% allowed for, because the
placement misses clk_fast by far. The failing paths fall into three kinds:

* Stage-1 outputs of a partition into a stage-2 switch, worst -361.5 ps from
  ``u_part3`` to ``g_stage2[1].g_half[0].u_switch.out_data[64]`` through 12
  repair buffers. Nothing holds a switch over its partition pair, and each
  is pulled toward the stage-3 switch and the reorder buffers it feeds. A
  region for each switch would hold it, but the netlist is flat and only its
  registers keep their module names, so its gates can't be assigned to a
  region by name.
* Configuration from the register engine (``u_regs``, on clk_div4) into the
  switches and reorder slot controllers on clk_fast, across the die in one
  clk_fast period (worst -210.3 ps into ``u_rob6.u_slots``).
* Partition scan outputs to the top's scan ports on the west edge, up to
  300 um away, which the functional SDC times in one clk_fast period (worst
  -129.7 ps to ``scan_out[29]``).

A denser placement keeps each switch closer together. On the 54-port
netlist, placed with chains of up to 1,010 flops only for this comparison:

================= ====================== ====================== ==========
density           clk_fast_gated WNS     clk_fast_gated TNS     overflow
================= ====================== ====================== ==========
0.62              -472.7 ps              -243,741 ps            10,874
0.80              -313.7 ps              -187,845 ps            12,947
================= ====================== ====================== ==========

The top now places at 0.80.

We also tried holding the switches in place for the first global placement,
with each stage-2 pair's flops packed into the horizontal channel over its
partition pair and the stage-3 flops at its middle. On the 56-port netlist
the gated clk_fast TNS fell from -298,238 to -42,150 ps (769 failing
endpoints, from 2,175), but the trial global route overflowed on 413,995
gcell edges against 12,270, since the 9.8 um channel can't carry the wires of
that much logic. The worst path then ran from the core reset register
``rst_fast_q`` across the die (-380.1 ps). The seeding was not kept.

During bring-up the top grid had M6 straps over the whole die. The via stacks
from the M2 rails to M7 could not pass the M6 straps of the other net, so
rails in the narrow channels were left without a connection, and the grid
step stopped with PDN-0179. M6 straps now run only over the partitions and
SRAMs.

Open
----

* The top floorplan fails its channel and utilization limits, and its
  global route overflows, as above.
* Clock trees, hold and routing were not run. Slack through the SRAMs rests
  on their typical-only models, and the partition's timing views come from
  its placed database, so the top's figures are estimates.

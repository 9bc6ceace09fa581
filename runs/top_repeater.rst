Top placement with the stage-2 to stage-3 repeater
==================================================

The top was placed again on the floorplan of ``top_floorplan.rst`` after
three RTL changes that the previous placement asked for, with the same
flow, regions and settings, at the slow corner with ideal clocks, 5% OCV and
the SDC's uncertainty. The last run is of commit ``ee81b5a``. The switch's
forward-only watermark, added after it, was not placed.

Cause
-----

The placement of ``top_floorplan.rst`` missed ``clk_fast_gated`` by
55.6 ps on the hop from the stage-2 switches over the partition pairs to
the stage-3 switches at the middle of the die, with 145 ps of wire and
540 ps of stage-3 input logic. The plan keeps two spare cycles of the
19-cycle latency budget for a repeater on that hop, so the hop now has one
register each way and the stage-3 input buffers hold four entries for the
loop of 4. The latency check measures 17 and 18 cycles for copies A and B.

The first placement with the repeater missed by 559.8 ps. The worst paths
ran from the top's single ``clk_fast`` reset register into every switch
and reorder buffer across the die::

   Startpoint: rst_fast_q$_DFF_P_
   Endpoint: u_rob4/u_slots/early_event$_SDFF_PP0_
   -559.8   slack (VIOLATED)

Each switch and reorder buffer now takes its reset through a copy beside
it. The next run missed by 234.7 ps, because the repeater registers, which
belong to no region, were placed far from their stage-3 switch, six
buffers away. They now join the stage-3 switch's region.

Results
-------

=========================== ============== ============ ============ ============
figure                      top floorplan  repeater     reset copies repeater in
                                                                     the region
=========================== ============== ============ ============ ============
clk_fast_gated WNS (ps)     -55.6          -559.8       -234.7       -77.9
clk_fast_gated TNS (ps)     -871.0         -16,955.8    -11,448.9    -3,012.7
failing endpoints           21             364          228          86
clk_div2 WNS (ps)           145.4          178.0        -81.4        440.1
utilization of free area    58.4%          --           --           63.0%
=========================== ============== ============ ============ ============

The worst path now lies inside one stage-2 switch, from the last watermark
sent on an output, through the watermark decision, the grant and the input
buffer's shift, to the 64 data bits of every buffer entry (fan-out of 27
and 15 after the shift enable, and a slow last gate)::

   Startpoint: g_stage2[1].g_half[0].u_switch/last_mark[5]$_DFFE_PP_
   Endpoint: g_stage2[1].g_half[0].u_switch/g_input[0].u_buffer/entry_data[33]$_DFFE_PP_
   -77.9   slack (VIOLATED)

Open
----

* ``clk_fast_gated`` misses its placed target of -44 ps by 34 ps. The
  input buffer moves every entry when the head leaves, so the late grant
  drives the data enables of the whole buffer. A buffer that keeps its
  entries in place and moves a read pointer would take the grant off the
  data registers. This is an RTL change not yet made.
* The top's own cells fill 63.0% of its free area against 56%. The outline
  is as wide as the SRAM row with 10 um channels allows and as tall as the
  partitions, the channel and the 10 um north strip allow, so it can't
  grow. The repeater, the reset and configuration copies and the deeper
  stage-3 buffers added about 900 um2 of cells after repair (12,291 against 11,390 um2).
* The trial global route leaves 11.4% of the die above capacity, with the
  tightest spot at the north edge over reorder buffer 5, where the
  array-link outputs leave.
* A trial buffer that kept its data in place behind a read pointer (all
  benches passed) placed at -151.4 ps (124 endpoints): the worst paths moved
  to a reorder slot controller, which has no region, and to the stage-2
  output data select behind the new read mux. It was not kept.
* A trial with setup repair right after placement (``repair_timing
  -setup``) cleared every path but the clock gate's enable
  (``u_clkgen.u_gate_div2.u_icg/ENA``, -93.8 ps, with ideal clocks), and
  then legal placement failed with 49 sites short inside the switch regions
  (DPL-0036). It was not kept.
* Clock trees, hold, routing and sign-off were not run.

Second full pass
================

Flat timing of run G (``top_closure.rst``) failed where the two sign-offs
passed: setup at SS on paths out of partition 1 into stage 2, and hold at FF
on paths inside the partitions between two of the three core clocks. Both
levels were built again from the RTL of the freeze, in three runs (I, J and
K) that go from synthesis to GDS. Run J was built with ``make ROUTED=1`` in a
fresh checkout, and gave a partition identical to run I's, netlist and
views alike. Run K was built in the same checkout, where the content
checksums redid the partition from its floorplan and the top from its
synthesis.

Cause and fix
-------------

Views without wires. The router's extraction reaches timing only through a
SPEF read back, and the abstract stage wrote the partition's timing views
straight after it. The views therefore had no wires. On the partition of
the full pass, the slow view's clock to ``net1_data[0]`` was 200.7 ps at no
load where the partition timed alone with its SPEF gave 228 ps, and the
views' clock insertion was about 16 ps short as well. The top's sign-off
and repair read those views, so the flat setup misses out of the partition
were never seen at the top. The abstract and final stages now write the
SPEF and read it back. On run I's partition the slow view gives 218.8 ps for
that arc, and the partition alone 218.5 ps.

Core clocks at the partition pins. ``clk_fast``, ``clk_div2`` and
``clk_div4`` reach a partition through three gated branches of the top's
tree, which share only the tree above the gates. Alone, the partition sees
its three clock ports at one time. In run G's flat timing a pair across two
of these clocks (``data_entry`` on ``clk_div2`` into ``out_data`` on
``clk_fast``) met 38.6 ps between the two branches at FF, early against late, at the
top's last buffers before the partition, and missed hold by 12.8 ps where
the partition alone had 10.6 ps. The partition's constraints now keep 40 ps
for the top on every path between two of its core clocks, hold and setup.
At the full pass's layout 319 endpoints of the partition had less than
48 ps of such hold slack at FF. Hold repair after the tree then took 1,163
buffers (run I), and the routed cells filled 65.4% of the core, over the
62 +- 3% target, so run K frees the kit's delay cells for hold repair, as
at the top.

Placed timing at the top. Setup repair before legal placement, tried as
run H, is now part of the top's place stage.

Router markers. Run I's route left 77 markers after its repair and mending.
A new ECO stage on the routed top takes the fillers out, lists the markers,
removes the wires of the 60 signal nets they named and routes them again.
It left none. Runs J and K left no marker after the route stage, and the
ECO stage found nothing to do.

Core reset register on a chain. The gate-level phase run of run I's sign-off
failed on the routed netlist with three of its four initial states::

   fail final/test=phase: fails from seed2, seed3, ones: BENCH FAIL, after:
   ERROR 583.4 ns: scan shift: arr_clk pulsed on 2 clk_fast edges before its
   first gap, expected only the first edge

The core reset register also holds the phase counter, and it was on a
chain. Whenever a shift left a 0 in it, the counter stayed at 0 for one
more edge after ``scan_en`` fell. It now stays off the chains with the
counter and ``fast_enable``, and the scan check expects that.

Gates in the flat shift sessions. With the test enable held at 1, sta
passes no edge through the three clock gates, so the flat check's shift
sessions started the gated clocks at the gates. On run I that gave a hold
miss of 72.8 ps at FF into the core reset register. The flat check now sets
the gates' test enable to 0 by case analysis, and the same session had no
miss.

Runs
----

Slack is the flow's at the top (``clk_fast_gated``), at SS for setup and the
worse of SS and FF for hold. Final figures are on the extracted wires from
run I on; before it the final stage timed without wires. Overflow is the
share of the die over capacity in the trial route after placement and in
the global route.

===== ===================================== ========= ======== ======== ========= ========= ======== =========
run   change                                placed    trial    global   global    hold      final    markers
                                            WNS (ps)  route    route    route     cells     setup /  (route /
                                                                        WNS (ps)            hold     ECO)
===== ===================================== ========= ======== ======== ========= ========= ======== =========
G     (top closure)                         -49.6     0.6%     4.3%     +36.0     6,800     +76.6 /  0
                                                                                            -24.4
I     views on wires, 40 ps between core    +59.8     0.7%     4.4%     +35.5     6,083     +37.6 /  77 / 0
      clocks, setup repair at placement,                                                    +10.6
      ECO stage
J     core reset register off the chains    +35.3     1.0%     4.9%     --        --        +16.9 /  0 / 0
                                                                                            +8.9
K     delay cells for the partition's hold  +63.3     0.5%     5.0%     +30.5     6,020     +34.0 /  0 / 0
                                                                                            +9.6
===== ===================================== ========= ======== ======== ========= ========= ======== =========

The partition, in the flow's final report and in its own sign-off:

===================================== ============= ============= =============
item                                  full pass     run I         run K
===================================== ============= ============= =============
hold cells (after tree, after route)  205, 87       1,174, 235    687, 348
routed cells, share of the core       63.6%         65.4%         64.5%
sign-off setup (SS)                   +162.2 ps     +76.7 ps      +76.8 ps
sign-off hold (FF)                    +10.6 ps      +9.7 ps       +10.5 ps
sign-off verdict                      OPEN          OPEN          OPEN
===================================== ============= ============= =============

The partition's worst setup paths now cross two core clocks and carry the
40 ps for the top (``rst_n`` into ``rst_div4_n``, ``cfg_run`` into
``mark_urgent``). Its open items are those of the skew run.

Run I's top was signed off at ``ab883eb`` and stopped after its DRC,
since run J replaced the layout. Lines from that report::

   PASS  lvs          7 of 7 items passed
   FAIL  gatesim      21 of 24 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      5 of 5 items passed
   OPEN  drc          3 of 4 items passed
         fail rule/M4.S.2: 374 of 'Min. horizontal spacing between M4 : 40nm'

Its timing in sign-off was +48.9 ps of setup (SS func) and +7.3 ps of hold
(FF). Flat timing on run I's layout, with the layout flow's netlists and
SPEF: func passed at SS (setup +44.6 ps) and FF (hold +10.6 ps). Shift
failed at SS and FF, by up to 72.8 ps, into the core reset register. With
the gates timed the FF shift session passed with +10.6 ps; the SS shift
session was not run again.

Sign-off of run K
-----------------

Both levels of run K were signed off with ``--record``, the partition at
``2f5f281`` and the top at ``c200297`` (which changed only the make target
of the layout pictures and the flow README), and their figures are in
``runs/signoff.csv``. The partition's
report ends::

   SIGNOFF OPEN sfh_ingress (not signed off): 22 passed; open: bench,
   coverage, mutants, gatesim

The top's report ends::

   SIGNOFF OPEN sainfoin_hd (not signed off): 22 passed; open: bench,
   coverage, mutants, gatesim, size, drc, levels

Other lines from it::

   PASS  lvs          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      5 of 5 items passed
   OPEN  gatesim      22 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       22 of 22 items passed     clock slew at TT 35.5 ps (at most 60)
   OPEN  drc          3 of 4 items passed
         fail rule/M4.S.2: 378 of 'Min. horizontal spacing between M4 : 40nm'

=================================== =============== =============== ===============
item                                run G           run I           run K
=================================== =============== =============== ===============
setup, SS func                      +28.6 ps        +48.9 ps        +40.4 ps
hold, FF                            +8.1 ps         +7.3 ps         +7.1 ps
gate-level phase run (routed)       passes          fails           passes
router markers at the end           0               0               0
DRC markers judged (M4.S.2)         374             374             378
static IR drop                      0.86%           0.86%           0.86%
top cells (synthesis)               63,890          63,883          65,018
=================================== =============== =============== ===============

The deck runs on a sample of 119 of the die's 592 windows. All 378 M4.S.2
markers of run K lie on the SRAMs' pin edges, as on run G.

Project checks on run K
-----------------------

Flat timing passes in both modes, with sign-off's netlists and SPEF: setup
+40.4 ps at SS, hold +9.0 ps at FF (func and shift), and +40.9 ps on the
paths through a partition pin. The clock check passes with at most 37.0 ps
of skew across the partition boundary and 29.0 ps on the worst crossing
pair. Insertion at the top's registers grew to 427.8 ps for ``clk_fast``
and 409.8 ps for ``clk_div4`` at SS (run G: 380.2 and 383.0), against the
350 and 420 ps targets, which the check does not judge. The scan shift
passes on all 10 and 58 chains, and the floorplan check passes on both
routed levels (64.5% of the partition's core, 53.4% of the top's free area,
channels 9.88 to 9.96 um). CI trials on clean clones with an empty HOME
passed at ``c200297`` in 13 min 41 s and at ``d4c6e22`` in 13 min 44 s.

Not done
--------

The skew run still fails (links six stamps apart lose copies as early), and
coverage and mutants wait for it at both levels. Clock insertion at the
top's registers is over the specification's 350 ps for ``clk_fast``.

First full pass to GDS and sign-off
===================================

Both levels were taken through the clock tree, routing, GDS and the whole
sign-off, partition first and the top on the routed partition's views. The
final run was made by ``make signoff`` in a clean checkout of commit
``3546b89`` (partition) and ``2f8bfe2`` (top, whose flow and RTL equal
``3546b89``), with the router on eight threads. The RTL is that of
``202f4dd``.

Partition
---------

The flow went through without a change of floorplan. The first sign-off
found four faults of the flow, each mended before the final run:

* The last flop of each chain drove its ``scan_out`` port on a functional
  net, so that sign-off's equivalence, which cuts the inserted scan ports,
  found 29 registers differing from the synthesized netlist. Each scan port
  now has a buffer and a net of its own, and the dead tie behind it goes.
* 244 ports met logic with no buffer. Every port now gets one, kept through
  repair.
* 54 input paths missed hold at FF by up to 5.1 ps. The clock tree, routing
  and final stages now load the fast corner as well.
* The lookup-ready reset crossing had no entry.

Gate simulation started the netlist and the RTL around it from random
states, and the stage-2 buffers' assertion fired at time 0, before any
reset. The bench now switches the design's assertions on while the resets
are held. The partition's sign-off also ran the workload alone, which left
branch coverage at 89.8%, so it now runs the whole chip bench.

======================== ============== ==========================================
figure                   target         final run
======================== ============== ==========================================
setup slack, all corners 0              +162.2 ps (sign-off)
hold slack, all corners  0              +10.6 ps (sign-off)
utilization              62%            63.6% of the core (3,815.6 um2)
die                      --             79.92 x 77.22 um (6,171.4 um2)
insertion, clk_fast      595 ps         115 to 117 ps inside the partition
tree skew                80 ps          1.5 to 2.8 ps as built, 44 to 60 ps
                                        after repair and routing (clk_div2,
                                        clk_div4)
power                    --             5.16 mW (workload)
======================== ============== ==========================================

From the sign-off report::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=skew: ... output 0 EARLY reads 27, expected 0
   ERROR coverage     1 of 2 items passed
           error run: run test=skew of sfh_tb does not pass
   ERROR mutants      0 of 1 items passed
   SIGNOFF FAIL sfh_ingress (not signed off): 21 passed; failed: coverage,
     mutants, gatesim, record; open: bench

Every failure but the record comes from the skew run, which fails on the
RTL and on both netlists and is listed. Coverage and mutants are measured
only when every run passes. The record item asked for a run with
``--record``, which the final make target now does.

Top
---

The top took most of the pass. Each trial below was placed, and the kept
ones taken through the clock tree and global routing, before the final run.

=========================================== =========== ========== ==========================
trial                                       placed WNS  after tree global route (die over
                                            (ps)        (ps)       capacity)
=========================================== =========== ========== ==========================
north strip 10 um (outline of the placed    -500.8      -778.1     16%, up to 254%
trial netlist)
strip 17.7 um, sized for 56% at placement   -136.4      +23.9      8 to 13%, failed
register engine held at the west end        -350.2      --         trial route 367% at the
                                                                   west column
placement density 0.66                      --          --         legal placement failed
register engine held in the north strip     -195.0      --         trial route 24%
SRAM channels at 50% placement density      -185.1      --         trial route 5.1% (5.7%
                                                                   without)
final: strip 21.5 um, restructured switch,  -118.7      +33.9      9%, up to 142%, carried
stage-2 regions 48 um deep                                         on to detailed routing
=========================================== =========== ========== ==========================

With the strip at 10 um the reorder buffers spread along the channels, and
the reset copy of one buffer reached it through twenty buffers. The strip
borders the die edge, not two macros, so it is no channel, and it now
grows with the top's cells. The register engine settled in the SRAM channel
over partition 1 in every run (309 of its cells there), where 1,676 nets
met 1,291 tracks; holding it elsewhere made things worse, so it stays free.
Placement, the tree and repair grew the top's cells by 31% over synthesis,
so the strip is now sized for 56% at global route (21.5 um). The
restructured stage-2 switch legalised only with 48 um of the partition gap
for its regions.

About 5,100 hold buffers and 20,000 rebuffering cells were counted on one
trial after global routing, many of them in chains of up to 15 at the SRAM
inputs, where the SRAMs need 50 ps of hold. Some of them are fixes of hold
misses that exist only with both corners loaded, since the generated clocks
then take slow latency at the fast corner. That was seen on a path with
143 ps of hold slack at FF that still got two hold buffers.

Global routing still overflows in the SRAM channels, so the top goes on to
detailed routing past the overflow (12 iterations, then three rounds of the
router's repair on extracted wires). On a trial the violations stopped near
17,500; on the final run they fell to 1,954 after detailed routing and to
1,050 markers after the repair.

================================ ============== ==========================================
figure                           target         final run
================================ ============== ==========================================
setup, SS and FF (flow's STA)    0              +58.7 ps (clk_fast_gated), met on every clock
hold, SS and FF (flow's STA)     0              -11.2 ps clk_fast_gated (93 endpoints),
                                                -18.0 ps at the link inputs
utilization of the free area     56%            54.9% (13,112 of 23,895 um2)
die                              --             369.36 x 152.82 um (56,445.6 um2)
tree insertion, clk_fast         350 ps         267 to 414 ps as built
tree skew, clk_fast              80 ps          147 ps as built, gates and SRAMs included
detailed-route markers           0              1,050
================================ ============== ==========================================

The top's sign-off, on the layout above::

   FAIL  size         1 of 2 items passed
           fail cells: 63890 cells (at most 57000), buffers and ties aside
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   FAIL  gatesim      22 of 24 items passed (the skew run on both netlists)
   FAIL  lvs          4 of 7 items passed
           fail gds/wires: 39424 wires, vias or pins of the database are
             missing from the GDS: on M4 at 333.748 120.786 um ...
           fail shorts: 207 shorts
           fail opens: 1 of 95517 nets open: clknet_leaf_210__05586_
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 10 pins over; worst u_part3/test_mode 0.8565 ns
   FAIL  slack        39 of 42 items passed
           fail setup/func/SS: -0.041638 ns ... payload_empty to input_horizon[14];
             31 of 32936 endpoints miss
           fail hold/func/FF: -0.00791 ns ... to out_kind[1]/SI;
             42 of 32868 endpoints miss
   PASS  power        12 of 12 items passed
   PASS  corners      11 of 11 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 2.2774 % (at most 2), 15.9 mV at clkbuf_2_1__f__05585_
   FAIL  drc          2 of 11 items passed
           fail rule/M4.S.2: 422 of 'Min. horizontal spacing between M4 : 40nm'
           fail rule/V6.S.1-2-3: 38394 of 'Min. spacing between V6 : 45nm'
   FAIL  routing      2 of 40 items passed

The first sign-off of the top also found the phase run failing on the
routed netlist: the shift scrambled the APB slave, and only the core reset
followed it. The bench now applies every reset after a shift, as the
specification states, and the rerun passes it. It found 40 crossings from
the ``scan_in`` ports into the partitions' chains with no entry, now listed.

The flow's own timing read +58.7 ps of setup on the same layout, against
sign-off's -41.6 ps, since sign-off extracts afresh and times crosstalk the
flow does not. The hold misses at FF come from scan and link inputs.



Open
----

* Top routing: 207 shorts and one open clock leaf in the SRAM channels,
  where global routing still overflows (9% of the die). The register
  engine's buses and the hold chains at the SRAM inputs crowd the channel
  over partition 1.
* Top power grid: the M6 to M7 via arrays stand at the default cut pitch,
  and 38,394 V6 pairs are closer than 45 nm. add_pdn_connect needs a cut
  pitch there; the change was not made in this pass. The static drop is
  2.28% against the top's 2%.
* Top GDS: 39,424 shapes at the reorder SRAMs' M4 supply connections are
  missing. Keeping the empty SRAM cells' LEF pins on the drawn layers did not
  change the count.
* Top timing at sign-off: setup -41.6 ps (31 endpoints) and hold -7.9 ps at
  FF (42 endpoints); the partitions' ``test_mode`` pins hang on an unbuffered
  wire.
* The skew run fails at both levels, and with it sign-off's coverage,
  mutants and the skew runs of gate simulation.
* Flat timing of the routed top (both levels' sign-off netlists and SPEFs,
  with the partitions' crossing bounds added from ``scripts/flat_timing.sdc``)
  fails: setup -69.6 ps at SS in functional mode (68 endpoints, stage-1
  outputs into a stage-2 switch, which sign-off cannot see on the partition's
  view), hold -15.0 ps at FF in functional mode (scan inputs from
  ``clk_fast`` to ``clk_div2`` in ``u_part0``, where ``clk_div2`` arrives
  18 ps after ``clk_fast_gated``) and -33.0 ps at FF in shift mode. The
  sessions took 380 to 445 s each. TT was not run.
* The clock check meets every skew and crossing limit (top skew 68.7 ps,
  boundary 68.7 ps, worst crossing pair 53.7 ps at SS) but fails on six clock
  pins of the open leaf net, which have no parasitics. Insertion at the top
  registers is 369 ps mean against the 350 ps target on ``clk_fast_gated``.
* The scan shift check passed on both levels' routed netlists (10 and 58
  chains, 5,826 and 38,644 flops). The floorplan check passed on both routed
  levels. It failed on the placed top (50.6% against 56 +- 3), since the
  strip is sized for the cells after repair, and on the routed top until the
  partitions were found through the link clocks' tree buffers.
* The four-state check fails as listed (``arr_clk`` unknown with the scan
  pins unknown).


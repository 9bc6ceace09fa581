Top closure after the full pass
===============================

The full pass left the top's sign-off failing on four counts: shapes of the
database missing from the GDS, V6 spacing in the power grid, routing faults
in the crowded channels, and timing by a few tens of ps (``first_full_pass.rst``).
All runs below start from the full pass's netlists and the same routed
partition, and go from floorplan to GDS. Thread count does not change a
result here: the density trial at six threads and its rerun at eight
matched to the picosecond.

Cause and fix
-------------

GDS shapes. The merge read the partition's GDS with overwrite on, and the
partition brings via cells whose names the top's DEF also uses for other
vias. The partition's ``VIA45_1_2_58_58`` replaced the top's, so the SRAM
supply vias lost most of their M4. The merge now renames a block's cells
that are not macros before it reads them. Redoing the merge of the full
pass drew that via as the database has it, and the trial sign-off of run C
found no missing shape.

V6 spacing. The rails' via stacks to M7 ended in rows of V6 cuts 34 nm
apart. At a cut pitch of 78 nm the V6 faults were gone, but rows of five V5
cuts made M5 pads 336 nm wide, 14 times the M5 width, which the deck forbids
(M5.W.3, 106 markers on run C). The stacks now use 80 nm.

Crowding. At a density of 0.80 the placer packed the stage-2 regions over
one partition gap to 85-92% of their area and left the others near 60%.
Routability-driven placement and a density of 0.70 cut the share of the die
over capacity at global route from 9.2% to 6.7%. The regions still held
every repair and hold buffer of a switch outside it, and the router's
repair after detailed routing could not legalize its cells (1,624 sites
short), so it was undone and left hold misses and 160 markers. The regions
now serve global placement only and are dropped before repair. Without them
the repair of slew and load on global routes asked for 76,417 buffers where
timing saw nine slew misses (it had been taken back for want of room on
every earlier top), so the top skips it and leaves slew and load to the
repair after detailed routing.

Other fixes. The partitions' ``test_mode`` pins are untimed in their views,
so repair never saw the 350 um wire to them; each now gets a buffer at the
pin first. Hold repair may use the kit's delay cells, and only hold repair,
since with them free the port buffers became delay cells (run A).

Runs
----

Slack is the flow's, at SS for setup and the worse of SS and FF for hold.
Overflow is the share of the die over capacity in the trial route after
placement and in the global route. Markers are the router's at the end.

===== ======================================== ========= ======== ======== ========= ========= ======== =======
run   change                                   placed    trial    global   global    global    final    markers
                                               WNS (ps)  route    route    route     route     setup /
                                                                           WNS (ps)  hold (ps) hold
===== ======================================== ========= ======== ======== ========= ========= ======== =======
pass  full pass, final                         -118.7    3.4%     9.2%     -66.7     -27.0     +58.7 /  1,050
                                                                                               -18.0
A     GDS merge, cut pitch 78 nm, delay cells  -246.5    2.8%     7.5%     -52.2     -20.8     --       121 [1]
      everywhere, routability-driven
C     delay cells for hold only, test_mode     -228.6    2.7%     6.9%     -36.6     +0.9      +59.0 /  268
      pin buffers                                                                              -15.1
E     density 0.70                             -154.0    2.6%     6.7%     -9.2      +11.6     +44.6 /  160
                                                                                               -12.6
F     regions dropped after global placement   -104.5    0.6%     4.9%     --        --        --       --
G     no slew repair on global routes, cut     -49.6     0.6%     4.3%     +36.0     +12.1     +76.6 /  0
      pitch 80 nm                                                                              -24.4
===== ======================================== ========= ======== ======== ========= ========= ======== =======

[1] Run A was stopped after detailed routing, once its port buffers were
seen to be delay cells.

Run F was stopped in the repair of slew and load on global routes, which
had added 76,417 buffers.

Sign-off of run G
-----------------

Run G was signed off at ``069c37a`` and again, with the pending rows under
which nothing failed removed, at ``fc8c95e`` with ``--record``, which wrote
the top's figures into ``runs/signoff.csv``. The second report ends::

   OPEN  drc          3 of 4 items passed
   PASS  clocks       22 of 22 items passed
   SIGNOFF OPEN sainfoin_hd (not signed off): 22 passed; open: bench,
   coverage, mutants, gatesim, size, drc, levels

Lines from the first report::

   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  power        12 of 12 items passed      128.2 mW on test=workload, TT
   PASS  clocks       22 of 22 items passed      clock slew at TT 31.2 ps (at most 60)
   slack setup/func/SS pass 0.028592 ns, u_part1/net1_data[0] to
         g_stage2[0].g_half[1].u_switch/one_older$_DFF_P_/D
   slack hold/func/FF pass 0.008132 ns, rx6_data[45] to u_part3/rx0_data[45]
   ir drop/VDD pass 0.86214 % (at most 2), 6.03 mV at u_rob3/u_ram/u_ram
   routing opens pass 0 of 100573 signal nets open; rules pass 0 violations
   lvs opens pass 0 of 100575 nets open; shorts pass 0 shorts
   drc gds/wires pass 0 wires, vias or pins of the database are missing
   drc rule/M4.S.2 fail 374 of 'Min. horizontal spacing between M4 : 40nm'
         at (279.50, 128.94) ... stock blocks have none

=================================== =============== ===============
item                                full pass       run G
=================================== =============== ===============
setup, SS func                      -41.6 ps        +28.6 ps
hold, FF                            -7.9 ps         +8.1 ps
GDS shapes missing                  39,424          0
LVS shorts, opens                   207, 1          0, 0
router markers                      1,050           0
DRC markers judged                  38,394 V6 and   374 M4.S.2
                                    518 routing
static IR drop                      2.28%           0.86%
clock slew at TT                    83.2 ps         31.2 ps
cells (layout, fillers aside)       92,874          97,902
hold cells                          4,348           6,800 (7,140
                                                    delay cells)
=================================== =============== ===============

All 374 DRC markers lie on the pin edges of the SRAMs, between a signal pin
and the end of a supply stripe 24 nm away. Both come from the SRAM's LEF,
which the GDS draws because the kit's fakeram and fakeregfile have no
layout. A trial GDS without the supply stripes passed that rule's geometry
but LVS then found the SRAMs' VDD and VSS open, so the stripes stay and the
rule is listed as pending.

Without the regions, hold repair placed its cells beside the paths it
mended, and the top took 6,800 of them (the full pass had 4,348 buffers).
The sign-off's size check counts the synthesized netlist, which these runs
do not change.

Project checks on run G
-----------------------

The scan shift passes on all 58 chains, and the floorplan check passes on
the routed top (54.8% of the free area, channels 9.88 to 9.96 um).

The clock check passes: skew at most 40.7 ps across the partition boundary,
worst crossing pair 28.5 ps at FF. The top's registers see ``clk_fast`` at
up to 380.2 ps at SS against the 350 ps target, which the check prints and
does not judge.

Flat timing fails. At SS func, 13 paths from partition 1 into stage 2 miss
setup by up to 9.6 ps (the full pass: -69.6 ps). At FF, hold misses by up
to 12.8 ps in func (199 endpoints) and 21.6 ps in shift (351). Most of
these are scan and counter paths inside the partitions, which meet hold by
10.6 ps when the partition is timed alone, and the worst shift path is a
top scan hop from ``u_rob1`` into the clock generator's reset flop. The
partition needs more hold margin for the top's clock slews, which these
runs did not rebuild.

Not done
--------

Placed timing at the top is -49.6 ps, 5.6% of the ``clk_fast`` period
against the 5% (44 ps) aimed at for placement, on a reset copy for
``u_rob6`` whose counters sit near the register engine. A trial (run H)
with setup repair (``repair_timing -setup``) before legal placement placed
at +65.4 ps with 3,947 more buffers, 1.0% of the die over capacity in the
trial route, and reached +46.4 ps setup in the flow's final report with no
router marker left. It ran from an uncommitted change to the place stage
and was not signed off, so run G stays the top's layout. The partition was not rebuilt, and its layout
and sign-off are those of the full pass.

The second full pass (``second_full_pass.rst``) took run H's setup repair
into the place stage and rebuilt the partition with a budget for the top's
clock branches.

ECO 1.2: the array link's credit counter saturates
===================================================

Release 1.2 is release 1.1's routed top with a metal-only functional change:
each output's array-link credit counter holds at 255 instead of wrapping.
The partition is untouched. This record covers the fault, the RTL and bench
change, the patch on the routed top, its sign-off (run P) and the respin of
the top from the new RTL (run Q).

The fault
---------

Each output's packer (``sfh_rob_packer``) counts the array's credits in an
8-bit counter that rises on a ``clk_div4`` edge with ``arr{j}_credit`` at 1
and falls on a beat. The interface said the array must never hold more than
255 credits unreturned, because the counter wraps, and the RTL only asserted
against it. In silicon the assertion is gone: one credit too many at 255
with no beat takes the counter to 0, the output sends no beat, the array
returns no credit without a beat, and the output stalls until a core reset.
One misbehaving array, or one glitch on a credit line, deadlocks an output.
It was found by reading the interface against the RTL; no test showed it.

The fix holds the counter at 255: a credit that arrives at 255 on an edge
without a beat is dropped, and a credit and a beat on the same edge leave it
at 255. The array's rule stays as it was. The specification, the interface
description, the integration notes and the design review (row I1) say so.

RTL, models and bench
---------------------

The RTL change (commit ``27233f9``) is a change after the freeze, with this
finding as its reason:

.. code-block:: systemverilog

   assign credit_taken = arr_credit && !((&credit) && !beat);
   credit <= credit + {7'd0, credit_taken} - {7'd0, beat};

The assertion on the array's rule went, because the design now survives a
breach and a bench that floods credits on purpose must not be failed by it.
In its place the packer asserts its own guarantee: from 255 the counter goes
to 255 or 254, never to 0.

The bench gained a credit flood (commit ``02559ca``, additions only:
``git diff 277ff19 -- tb/`` shows no removed line). The sign-off holds the
bench to twelve runs, so the flood follows the credits run when
``+credit_flood`` is given, and design.json's entry ``+test=credits`` became
``+test=credits +credit_flood`` (the run ``test=credits,credit_flood``).
After the credits run's own test, every reset goes back on and output 2's
array model returns 504 credits with nothing queued (the idle flood; with
the 8 credits it already holds, a wrapping counter lands on 0). Later, while
link 5 holds back so that copies arrive but no stamp can close, it returns
316 more, the last ones on edges that carry beats (the mid-traffic flood).
After each flood the model returns no credit, and the run checks that
exactly 255 beats leave, then writes the dropped credits off, drains the
backlog and checks every counter and that every copy is delivered.

Both packers, in the simulator's four-state runs of the chip bench (seed 1,
``+test=credits +credit_flood``):

==================================== ====================== =====================
                                     release 1.1's packer   new packer
==================================== ====================== =====================
beats during the idle flood          0                      0
beats after the idle flood           0 (stall)              255
beats after the mid-traffic flood    61                     255
bench verdict                        BENCH FAIL (2 errors)  BENCH PASS
==================================== ====================== =====================

The old packer's log::

   40755.3 ns: idle flood: output 2 sent 0 beats after the flood, then none for 400 ns with 4 stamps waiting
   ERROR 40755.3 ns: idle flood: output 2 sent 0 beats on the flood's credits, expected 255
   ERROR 42846.2 ns: mid-traffic flood: output 2 sent 61 beats on the flood's credits, expected 255
   52794.3 ns: credits ended with 2 errors

and the old assertion fired three times on the way. The new one::

   41743.9 ns: idle flood: output 2 sent 255 beats after the flood, then none for 400 ns with 4 stamps waiting
   44542.5 ns: mid-traffic flood: output 2 sent 255 beats after the flood, then none for 400 ns with 4 stamps waiting
   54524.3 ns: credits ended with 0 errors

A draft of the run passed a packer that dropped every credit at 255, even
on an edge with a beat. The flood now ends on a beat, and that packer sends
254 beats and fails. The stall shows only in the four-state simulator:
Verilator, which the sign-off uses, stops at the old assertion first. Only
output 2 is flooded, and after a flood the output goes on only because the
bench's array writes the dropped credits off, as a real array does when
``arr_ready`` falls.

The Python model runs one output's credit link edge by edge (18 tests pass,
``make model-test``), and a Murphi model of the credit link, in which the
array may return up to five credits it does not owe, passes with the
saturating counter (4,970 states) and fails with release 1.1's counter, on
its wrap invariant and as a deadlock (``make model`` runs both failing
copies and expects exactly those errors).

The patch
---------

Synthesis of release 1.1's packer feeds ``arr_credit`` into the A pin of the
bit-0 full adder of the counter's chain (``u_rob{j}/u_packer/_1119_``). The
new RTL's synthesis keeps the chain and the flops and puts three cells ahead
of that pin: an OR4 and an OR5 over the flops' QN outputs (credit below 255)
and an OA21 that takes ``arr_credit`` only with a beat or below 255. That
difference, written in the spares' cells, is the patch (``flow/eco_credit.tcl``)::

   even  = NOR2(NAND2(c0, c2), NAND2(c4, c6))      c0 & c2 & c4 & c6
   odd   = AO22(NOR2(q1, q3), NOR2(q5, q7), 0, 0)  c1 & c3 & c5 & c7
   taken = AO22(arr_credit, beat, arr_credit, NAND2(even, odd))

The even bits come true from the chain's input inverters and the odd ones
inverted from the flops' QN, so eight gates an output do it: three NAND2,
three NOR2 and two AO22, the last AO22 driving the adder's A pin in place
of ``arr_credit``. A spare group holds one of each, so each output takes
three groups, the nearest to its counter that no other output takes.
Outputs 5, 6 and 7 share the groups on the east side, so output 5 takes
group 51 (48 um) and output 6 group 25 (49 um) as its third.

The patch stage (``flow/eco_patch.tcl``) reads release 1.1's final
database, takes each spare (it must still be dont_touch, and loses it),
moves the inputs that the patch names off the tie net, connects its output
to a new net, destroys the wires of every net whose pins changed and routes
them again (incremental global route, then detailed route). No cell is added,
removed, moved or resized, and the fillers stay. Routing took 8 seconds of
the stage:

============================= ==========================================
spares taken                  64 (24 NAND2, 24 NOR2, 16 AO22)
nets routed again             168: 64 new, 104 with their wires destroyed
                              (per output ``arr_credit``, ``beat``, the
                              four even bits, the four odd bits, and the
                              tie nets of the three groups)
detailed routing              2 violations after the first pass, 0 after
                              the second
nets outside the patch        none rerouted (the DEFs compared net by net)
============================= ==========================================

A first try kept the patch's nets on M2 and M3. The detailed router then
moved 34 nets outside the patch, among them four clock nets and the held
branch ``clock_branch39922``, so the bound was taken out again.

Per output, the spares and the wire of the patched nets (base to ECO, from
``scripts/eco_report.py``):

====== ================ ============== ================ ====================
output groups (first,   farthest spare wire before (um) wire after (um)
       second, third)   from counter
====== ================ ============== ================ ====================
0      15, 28, 10       34.7 um        99.3             522.1
1      41, 42, 29       40.3 um        32.1             563.6
2      43, 44, 30       36.1 um        39.5             501.8
3      45, 46, 33       34.4 um        78.0             546.4
4      48, 49, 35       23.8 um        46.5             433.2
5      53, 52, 51       48.4 um        51.7             548.9
6      40, 39, 25       49.4 um        94.1             653.6
7      27, 14, 26       35.8 um        47.4             552.0
all    24 groups                       488.7            4,321.5
====== ================ ============== ================ ====================

The patch adds 3.8 mm of wire, about 480 um an output: the even and odd
bits run from the counter to the second and third groups, and their
results back to the first. By layer (um, base to ECO): M2 82.6 to 242.8,
M3 98.8 to 317.1, M4 91.8 to 514.8, M5 142.9 to 429.4, M6 39.4 to 1,534.2,
M7 33.1 to 1,283.2. The longer runs cross the SRAM row on M6 and M7
(``runs/sainfoin_hd_eco.png``: spares as dots, the used ones large, and the
new nets by layer).

.. image:: sainfoin_hd_eco.png

Each spare used, its place and the net it drives:

.. code-block:: text

   output instance              master                     x_um     y_um  from_counter_um  drives
   0      spare_10_nand2x1_0    NAND2x1_ASAP7_75t_R       3.510   63.450             34.7  u_rob0/u_packer/eco_c46_n
   0      spare_10_nor2x1_0     NOR2x1_ASAP7_75t_R        4.104   63.720             34.4  u_rob0/u_packer/eco_c57
   0      spare_15_ao22x1_0     AO22x1_ASAP7_75t_R       12.150   87.480             14.3  u_rob0/u_packer/eco_credit_taken
   0      spare_15_nand2x1_0    NAND2x1_ASAP7_75t_R      11.934   88.020             13.7  u_rob0/u_packer/eco_below_full
   0      spare_15_nor2x1_0     NOR2x1_ASAP7_75t_R       12.042   87.750             14.0  u_rob0/u_packer/eco_c0246
   0      spare_28_ao22x1_0     AO22x1_ASAP7_75t_R        7.938  114.480             17.2  u_rob0/u_packer/eco_c1357
   0      spare_28_nand2x1_0    NAND2x1_ASAP7_75t_R       7.074  114.210             16.7  u_rob0/u_packer/eco_c02_n
   0      spare_28_nor2x1_0     NOR2x1_ASAP7_75t_R        6.696  114.480             16.9  u_rob0/u_packer/eco_c13
   1      spare_29_nand2x1_0    NAND2x1_ASAP7_75t_R      34.020  114.480             40.3  u_rob1/u_packer/eco_c46_n
   1      spare_29_nor2x1_0     NOR2x1_ASAP7_75t_R       34.560  114.750             40.3  u_rob1/u_packer/eco_c57
   1      spare_41_ao22x1_0     AO22x1_ASAP7_75t_R       14.796  141.480              8.6  u_rob1/u_packer/eco_credit_taken
   1      spare_41_nand2x1_0    NAND2x1_ASAP7_75t_R      14.148  141.480              8.7  u_rob1/u_packer/eco_below_full
   1      spare_41_nor2x1_0     NOR2x1_ASAP7_75t_R       14.472  141.480              8.7  u_rob1/u_packer/eco_c0246
   1      spare_42_ao22x1_0     AO22x1_ASAP7_75t_R       42.714  142.020             28.7  u_rob1/u_packer/eco_c1357
   1      spare_42_nand2x1_0    NAND2x1_ASAP7_75t_R      42.228  142.020             28.3  u_rob1/u_packer/eco_c02_n
   1      spare_42_nor2x1_0     NOR2x1_ASAP7_75t_R       42.498  141.480             28.7  u_rob1/u_packer/eco_c13
   2      spare_30_nand2x1_0    NAND2x1_ASAP7_75t_R      73.548  114.750             35.8  u_rob2/u_packer/eco_c46_n
   2      spare_30_nor2x1_0     NOR2x1_ASAP7_75t_R       73.764  114.480             36.1  u_rob2/u_packer/eco_c57
   2      spare_43_ao22x1_0     AO22x1_ASAP7_75t_R       70.362  140.670             10.8  u_rob2/u_packer/eco_credit_taken
   2      spare_43_nand2x1_0    NAND2x1_ASAP7_75t_R      70.200  140.400             11.1  u_rob2/u_packer/eco_below_full
   2      spare_43_nor2x1_0     NOR2x1_ASAP7_75t_R       70.794  140.400             10.9  u_rob2/u_packer/eco_c0246
   2      spare_44_ao22x1_0     AO22x1_ASAP7_75t_R       98.820  142.020             25.4  u_rob2/u_packer/eco_c1357
   2      spare_44_nand2x1_0    NAND2x1_ASAP7_75t_R      98.496  141.750             25.2  u_rob2/u_packer/eco_c02_n
   2      spare_44_nor2x1_0     NOR2x1_ASAP7_75t_R       98.172  141.750             24.9  u_rob2/u_packer/eco_c13
   3      spare_33_nand2x1_0    NAND2x1_ASAP7_75t_R     150.174  113.940             34.4  u_rob3/u_packer/eco_c46_n
   3      spare_33_nor2x1_0     NOR2x1_ASAP7_75t_R      150.498  114.210             34.3  u_rob3/u_packer/eco_c57
   3      spare_45_ao22x1_0     AO22x1_ASAP7_75t_R      127.656  141.750              9.4  u_rob3/u_packer/eco_credit_taken
   3      spare_45_nand2x1_0    NAND2x1_ASAP7_75t_R     126.630  142.020             10.3  u_rob3/u_packer/eco_below_full
   3      spare_45_nor2x1_0     NOR2x1_ASAP7_75t_R      126.846  141.750             10.2  u_rob3/u_packer/eco_c0246
   3      spare_46_ao22x1_0     AO22x1_ASAP7_75t_R      156.924  140.670             21.1  u_rob3/u_packer/eco_c1357
   3      spare_46_nand2x1_0    NAND2x1_ASAP7_75t_R     156.384  140.400             20.7  u_rob3/u_packer/eco_c02_n
   3      spare_46_nor2x1_0     NOR2x1_ASAP7_75t_R      156.708  139.860             21.1  u_rob3/u_packer/eco_c13
   4      spare_35_nand2x1_0    NAND2x1_ASAP7_75t_R     210.546  114.750             23.8  u_rob4/u_packer/eco_c46_n
   4      spare_35_nor2x1_0     NOR2x1_ASAP7_75t_R      210.870  114.750             23.7  u_rob4/u_packer/eco_c57
   4      spare_48_ao22x1_0     AO22x1_ASAP7_75t_R      213.840  142.020              9.3  u_rob4/u_packer/eco_credit_taken
   4      spare_48_nand2x1_0    NAND2x1_ASAP7_75t_R     213.462  141.210              9.1  u_rob4/u_packer/eco_below_full
   4      spare_48_nor2x1_0     NOR2x1_ASAP7_75t_R      213.624  141.480              9.1  u_rob4/u_packer/eco_c0246
   4      spare_49_ao22x1_0     AO22x1_ASAP7_75t_R      241.920  141.480             21.6  u_rob4/u_packer/eco_c1357
   4      spare_49_nand2x1_0    NAND2x1_ASAP7_75t_R     241.596  141.480             21.3  u_rob4/u_packer/eco_c02_n
   4      spare_49_nor2x1_0     NOR2x1_ASAP7_75t_R      241.218  141.480             20.9  u_rob4/u_packer/eco_c13
   5      spare_51_nand2x1_0    NAND2x1_ASAP7_75t_R     297.162  141.750             48.2  u_rob5/u_packer/eco_c46_n
   5      spare_51_nor2x1_0     NOR2x1_ASAP7_75t_R      297.000  142.020             48.4  u_rob5/u_packer/eco_c57
   5      spare_52_ao22x1_0     AO22x1_ASAP7_75t_R      325.998  142.020             19.7  u_rob5/u_packer/eco_c1357
   5      spare_52_nand2x1_0    NAND2x1_ASAP7_75t_R     324.972  141.750             20.6  u_rob5/u_packer/eco_c02_n
   5      spare_52_nor2x1_0     NOR2x1_ASAP7_75t_R      325.296  141.750             20.3  u_rob5/u_packer/eco_c13
   5      spare_53_ao22x1_0     AO22x1_ASAP7_75t_R      353.808  140.940              8.9  u_rob5/u_packer/eco_credit_taken
   5      spare_53_nand2x1_0    NAND2x1_ASAP7_75t_R     353.484  140.940              8.6  u_rob5/u_packer/eco_below_full
   5      spare_53_nor2x1_0     NOR2x1_ASAP7_75t_R      354.294  140.940              9.4  u_rob5/u_packer/eco_c0246
   6      spare_25_nand2x1_0    NAND2x1_ASAP7_75t_R     299.592   87.750             49.4  u_rob6/u_packer/eco_c46_n
   6      spare_25_nor2x1_0     NOR2x1_ASAP7_75t_R      300.024   88.020             48.9  u_rob6/u_packer/eco_c57
   6      spare_39_ao22x1_0     AO22x1_ASAP7_75t_R      328.212  114.210             15.3  u_rob6/u_packer/eco_c1357
   6      spare_39_nand2x1_0    NAND2x1_ASAP7_75t_R     326.538  114.210             16.9  u_rob6/u_packer/eco_c02_n
   6      spare_39_nor2x1_0     NOR2x1_ASAP7_75t_R      327.888  114.210             15.6  u_rob6/u_packer/eco_c13
   6      spare_40_ao22x1_0     AO22x1_ASAP7_75t_R      349.434  114.480              7.1  u_rob6/u_packer/eco_credit_taken
   6      spare_40_nand2x1_0    NAND2x1_ASAP7_75t_R     349.110  114.480              6.8  u_rob6/u_packer/eco_below_full
   6      spare_40_nor2x1_0     NOR2x1_ASAP7_75t_R      349.272  114.750              7.1  u_rob6/u_packer/eco_c0246
   7      spare_14_ao22x1_0     AO22x1_ASAP7_75t_R      363.366   63.990             30.8  u_rob7/u_packer/eco_c1357
   7      spare_14_nand2x1_0    NAND2x1_ASAP7_75t_R     363.852   63.990             30.8  u_rob7/u_packer/eco_c02_n
   7      spare_14_nor2x1_0     NOR2x1_ASAP7_75t_R      363.906   63.720             31.1  u_rob7/u_packer/eco_c13
   7      spare_26_nand2x1_0    NAND2x1_ASAP7_75t_R     329.076   88.830             35.6  u_rob7/u_packer/eco_c46_n
   7      spare_26_nor2x1_0     NOR2x1_ASAP7_75t_R      329.022   88.290             35.8  u_rob7/u_packer/eco_c57
   7      spare_27_ao22x1_0     AO22x1_ASAP7_75t_R      354.942   89.370             10.7  u_rob7/u_packer/eco_credit_taken
   7      spare_27_nand2x1_0    NAND2x1_ASAP7_75t_R     354.402   89.910             10.9  u_rob7/u_packer/eco_below_full
   7      spare_27_nor2x1_0     NOR2x1_ASAP7_75t_R      354.726   89.910             10.7  u_rob7/u_packer/eco_c0246

Spares left
-----------

368 of the top's 432 spare cells are free. Of the 54 groups, 30 are
untouched, 16 gave their NAND2, NOR2 and AO22 and 8 their NAND2 and NOR2.
Every group keeps its three INVx2, its BUFx2 and its tie cell. The hand-off's
spare table names the net that each used spare drives (``used_by``).

The base
--------

The base is release 1.1's top rebuilt from committed files: its RTL is the
repository's but for the old packer, kept in ``rtl/release_1.1``, and
``make layout-top-base`` lays it out in ``build/sainfoin_hd/base`` with
the flow as it is. Its synthesized netlist has release 1.1's checksum, its
DEF is byte-identical to release 1.1's final DEF, and its GDS equals
release 1.1's in every record but the 258 dates of writing in the library
and structure headers, which the GDS writer takes from the clock. ``make
check-base`` holds the base to release 1.1's checksums
(``flow/release_1.1.sums``, with the dates cleared for the GDS).

Masks
-----

The base's and the ECO's GDS were compared layer by layer
(``scripts/compare_masks.py`` with the kit's layer names, 10 minutes): the
placed cells and blocks are the same in both, and the wiring, the top
cell's own shapes and its via cells, differs on twelve layers. A layer
counts as changed where that difference is not drawn by the cells
themselves. Every mask from M2 to M7 and from V1 to V6 changes, twelve
masks to make again. M1, V0 and every base layer stay: the router drew 65
new M1 shapes at the spares' pins, all inside the cells' own M1.

======= ============ ============ ===================== ==================
layer   base shapes  ECO shapes   wiring XOR (um2)      mask XOR (um2)
======= ============ ============ ===================== ==================
M1      318,472      318,537      0.164                 0
V1      2,407,012    2,407,077    0.134                 0.134
M2      1,094,593    1,095,115    4.397                 4.378
V2      420,301      420,598      0.214                 0.214
M3      851,214      852,157      5.760                 5.760
V3      179,420      179,736      0.173                 0.173
M4      387,201      388,303      13.877                13.877
V4      143,879      144,245      0.247                 0.247
M5      334,285      336,143      13.220                13.220
V5      81,097       81,607       0.422                 0.422
M6      185,601      186,970      50.985                50.985
V6      85,865       86,261       0.418                 0.418
M7      61,224       61,819       41.681                41.681
======= ============ ============ ===================== ==================

The upper masks change for two reasons. New nets that span the groups run
on M4 to M7, and 21 of the 104 rerouted nets held wire on M4 to M7 in the
base, whose old runs go: seven of the eight ``beat`` nets and six of the
eight ``arr_credit`` nets (up to M5, M6 or M7), and seven counter-bit nets
and one tie net on M4. The M2 and M3 bound that was tried would have
kept only the new wire low, and the old runs would still have gone.

Sign-off, run P
---------------

The top was signed off at commit ``4168558`` (the ECO's layout, built at
``627e52f``, is the same) with ``--record``, with the ``[frozen]`` section
set on the base's final DEF: ports, clock tree, placement, base layers,
pins, pin order and outline kept, and the new RTL's synthesis as
``files.synth``. It ran 01:56 to 03:15 UTC and printed::

   SIGNOFF FAIL sainfoin_hd (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
   fail sfh_ingress: build/signoff/sfh_ingress/report.json says PASS, but changed since: rtl/sfh_rob_packer.sv

The partition is tested where it stands, by the chip bench over the whole
RTL, so its sign-off counts the packer and the bench among its files, and
its report of run O predates both changes. Every other check passed:

=================================== =================================================
check                               run P
=================================== =================================================
frozen                              7 of 7: cells_added 0, cells_removed 0,
                                    cells_resized 0, cells_moved 0, nets_rerouted 168
equiv and rtl, on the new RTL       6 of 6 each
setup / hold, both modes            +42.9 ps (SS func) / +12.2 ps (FF)
routing, DRC, LVS                   0 router violations, 0 DRC, LVS 7 of 7
IR drop                             0.86%
bench and gatesim                   24 of 24 each
coverage                            99.2% of lines, 98.1% of branches
mutants                             29 of 30, 18 of 20 in control logic
cells (files.synth)                 65,153, 65,125 without buffers and ties
=================================== =================================================

Coverage and mutants keep release 1.1's figures (run O: 99.2%, 98.1%, 29
of 30, 18 of 20). The record wrote the top's figures into
``runs/signoff.csv``. The partition's sign-off was then run again on the
new files with ``--record`` (run P, partition), so that the release run
judges both levels on the same RTL. The top's whole sign-off with
``--record`` was then run again in the working checkout at ``354d1fa`` on
the same layout, 05:17 to 06:31 UTC::

   SIGNOFF PASS sainfoin_hd: 30 passed; not applicable: antenna, rebuilt, faults, record

with the frozen and levels checks passing and the figures of the first
run. The release run's top sign-off (``runs/release_1.2.rst``) passed
with the release bars too.

The patched paths
-----------------

The worst setup and hold path through each output's ``eco_credit_taken``,
at SS and FF, each corner in a session of its own on the final extraction
(``make layout-top``, reports ``eco_paths_slow.txt`` and
``eco_paths_fast.txt``). Every one runs from the drain's ``queue_tail`` through
the beat into the adder chain and ends at ``credit[7]``:

====== ============ ============ ============ ============
output setup SS ps  hold SS ps   setup FF ps  hold FF ps
====== ============ ============ ============ ============
0      459.3        232.1        1,069.7      112.2
1      493.5        199.6        1,092.5      91.0
2      468.3        211.3        1,076.9      96.5
3      407.5        235.1        1,061.1      104.9
4      419.8        203.7        1,060.8      86.9
5      493.5        274.6        1,097.1      127.9
6      524.5        238.3        1,110.6      108.7
7      540.4        251.9        1,115.1      114.8
====== ============ ============ ============ ============

The flow's own slack table of the final stage is release 1.1's but for
``arr_clk`` (+1,302.5 to +1,301.8 ps setup, +18.3 to +18.2 ps hold), whose
``arr{j}_credit`` inputs now pass the patch.

The respin, run Q
-----------------

The repository's RTL is now the new RTL, and the full flow from it, an
all-layer respin, stays working: ``make ROUTED=1 layout-top-respin`` lays
the top out from synthesis of the new RTL in ``build/sainfoin_hd/respin``,
over the partition's release views. It ran once to GDS at commit
``f0627bd`` on eight threads in 10 minutes 38 seconds (run Q), beside the
base of release 1.1 (the same flow at release 1.1's RTL):

=================================== ===================== =====================
                                    base (release 1.1)    respin Q
=================================== ===================== =====================
cells after synthesis               64,138                65,173
cells placed, no fillers or taps    88,547                91,184
placed setup, gated                 +60.3 ps              +34.0 ps
placed setup, clk_fast and clk_div4 +615.1, +331.7 ps     +639.2, +304.0 ps
global route, gated, setup/hold     +22.6 / +11.4 ps      +28.0 / +11.7 ps
global route overflow, first route  26 gcell edges        22 gcell edges
final, gated, setup/hold            +36.7 / +12.3 ps      +29.8 / +12.0 ps
detailed routing violations         0                     0
design area, final                  45,859 um2 (82%)      45,970 um2 (82%)
=================================== ===================== =====================

Synthesis of the new RTL gave 1,035 more cells than release 1.1's, though
its own logic is three cells an output and no module but the packer
changed. Where the rest comes from was not looked into. The sign-off's equivalence checks on the respin's placed top
(``signoff run signoff/sainfoin_hd.toml --only equiv,rtl -D
layout=build/sainfoin_hd/respin/layout -D stage=3_place``) passed:
``equiv`` against the new RTL's synthesis in 106 s and ``rtl`` against the
new RTL in 156 s, 6 of 6 items each. The respin was not signed off further;
a later release that changes more than metal starts from it.

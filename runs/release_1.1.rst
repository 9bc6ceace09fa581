Release 1.1
===========

Release 1.1 is a layout change with no RTL change. It takes on the clock
insertion delay at the top's registers, which release 1.0 missed (387.5 ps
for ``clk_fast`` at SS against 350 ps), matches the divider's three clock
gates, adds spare cells at both levels, and removes the router's output-delay
warning.

Release run
-----------

Release 1.1 is commit ``277ff19``. A fresh clone of it, with ``build`` a
link to an empty folder, was built and signed off by these two commands
alone, with the sign-off's lock check run (its result below)::

   make signoff RELEASE=1
   make handoff

The run started at 21:54:08 UTC on 2026-12-21 on this machine (15 cores),
``make signoff`` ended at 00:10:50 on 2026-12-22, 2 hours and 17 minutes
later, and ``make handoff`` at 00:13:09. The steps, from the times of the
files they wrote:

================================================ ============ =========
step                                             ended (UTC)  minutes
================================================ ============ =========
partition synthesis                              21:54:18     0.2
partition layout to GDS, on eight threads        21:57:50     3.5
partition views, one session per corner          21:59:15     1.4
partition sign-off                               22:17:16     18.0
top synthesis                                    22:17:41     0.4
top layout to GDS, on eight threads              22:27:24     9.7
top sign-off                                     23:49:30     82.1
floorplan checks and ``make checks``             00:10:50     21.3
``make handoff``                                 00:13:09     2.3
================================================ ============ =========

A CI trial of ``make test`` ran beside the top's layout and the start of
its sign-off, so those took longer than they would alone. The layouts are
byte-identical to run O's (the DEFs of both levels and the partition's GDS
have the same checksums), so the figures of the run O records stand for
the release.

The verdicts as printed::

   SIGNOFF PASS sfh_ingress: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sainfoin_hd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both took the release bars, the lock check passed at both levels (3 of 3
items), and the record check compared 19 of 19 figures at each level with
``runs/signoff.csv`` within tolerance. ``make signoff`` then ended
non-zero (``checks failed: check-fourstate``): of the project's own checks
only the four-state run with ``test_mode`` and ``scan_en`` unknown failed,
as listed on the pending list. The floorplan checks of both levels, the
latency check (copy A 17, copy B 18 cycles against 19), the SLVT share
(0.5% partition, 2.5% top, 1.4% top with blocks), the scan shift through
10 and 58 chains, flat timing (+42.8 ps setup at SS, +12.2 ps hold at FF)
and the clock check passed. The clock check's output equals that of run O
line for line. ``make handoff`` wrote 27 files and its check passed, with
both spare tables (72 cells in 9 groups, 432 in 54) equal to the
layouts.

A first release run, of commit ``a7fbd5e``, was stopped after 14 minutes,
in the partition's sign-off: the clock tree stage called one of the
router's own commands (the layers of the held clock wires) outside
``tools/``. That call now goes through a hook in ``tools/``
(``CLOCK_WIRE_TCL``, commits ``574833b`` and ``277ff19``). A rebuild of
run O in the working checkout with the hook gave identical databases from
the clock tree stage on.

Insertion budget
----------------

The budget was written before the first flow run of this release, from
run L's routed layouts at SS (the top's own extraction, one corner loaded)
and from placed trees of the new flow on run L's placement. It follows the
way to the farthest registers: from the ``clk_fast`` port at the west edge
to the gates at the die's centre line, out to the far partition's clock
pin, and through the partition's own tree. The top's registers are balanced
against the partitions' registers, so the last segment sets both.

=========================================== ============= ============ ==================================
segment                                     run L (ps)    budget (ps)  change
=========================================== ============= ============ ==================================
port to the trunk's start                   52.4          30           no root buffer ahead of the trunk
trunk wire and the buffer at the gates      86.7          55           M6 and M7 only, spacing rule
to the gate's output                        48.1          22           no buffer ahead of a gate, SLVT
gate to the far partition's clock pin       94 to 102     100          none planned
partition's own tree, flat                  96 to 110     80 to 90     SLVT buffers, pins at the middle
top registers over partition registers      up to 10      10           none planned
greatest arrival, top registers             387.5         300 to 320
=========================================== ============= ============ ==================================

The placed tree of the new flow on run L's placement, before any route,
read 107 ps at the trunk's end, 129 to 132 ps at the gates' outputs, 236 to
250 ps at the partitions' clock pins and 337 to 348 ps at the top's
registers, at SS on placement estimates, which take every clock wire as
M5.

Two corners in the tree's session
---------------------------------

The closure record found the tree built in the flow, with SS and FF
loaded, 20 to 36 ps later at SS than the same tree built with SS alone.
Each variant was built again from run L's placement and measured the same
way, in a fresh session with SS alone on placement estimates:

============================================ ========= =========== ===========
greatest arrival at the top's registers (ps) SS alone  both, tree  both, stage
============================================ ========= =========== ===========
``clk_fast`` (the generator's 6 registers)   383.4     398.1       398.1
``clk_fast_gated``                           392.8     393.0       393.0
``clk_div2``                                 390.6     395.9       395.9
``clk_div4``                                 392.2     394.8       394.8
============================================ ========= =========== ===========

With both corners loaded the tree builder makes a different tree: it sized
the divided clocks' gates down (ICGx3 where SS alone gave ICGx8DC), put one
more stage ahead of the generator's own ``clk_fast`` registers (14.6 ps)
and took the partitions' ``clk_div2`` pins 10.6 ps later. At the top's
latest register that is 5.3 ps. Repair and legal placement after the tree
change nothing on the clock (the last two columns). The rest of the 20 to
36 ps lay in the earlier experiment's measurement: read in the same session
that built the tree, every register came about 21 ps earlier than a fresh
session reads the same database, so that the SS-alone tree looked better
than it was. The flow now builds the tree in a session with SS alone
(``cts.tcl``) and repairs behind it with both corners in a second session
(``cts_repair.tcl``). Its tree equals the SS-alone tree to within 1 ps, and
repair took about as many hold buffers (2,337 against 2,398).

The router's warning on output delays
-------------------------------------

The warning that an output's ``-min`` delay lay over its ``-max`` came
from the clock tree stage, which reads the SDC a second time once the tree
is built. No constraint ever set a minimum above a maximum: every flagged
output had ``-min 0`` and a ``-max`` of 500 to 4,000 ps. The port budgets
took their reference register from ``at_mean_arrival`` on every line, and
each call updates timing. Between an output's ``-max`` and ``-min`` lines
that update found the maximum already counted from the reference
register's clock pin and the minimum still from the clock edge. It hit 190
partition outputs (lookup, stage 1, ``cfg_rdata``) and the 34 APB outputs
of the top. The constraints left after each read were always complete, so
no slack moved.

The ``-min 0`` at these ports is our own choice. The specification gives
only maximum budgets (Targets) and a hold uncertainty, and its limits ask
an APB output's minimum to be no more than 0. Each group now takes its
reference once, before its ``-max`` and ``-min`` lines (commit
``586d04d``). Reading the SDC twice on run L's routed databases then gave no
warning, the constraints written back by ``write_sdc`` were identical, and
the port slacks were unchanged (``lut0_req`` hold +108.91 ps,
``apb_prdata[28]`` hold +130.09 ps).

Runs
----

Three routed builds of the top decided this release, each from synthesis
with the partition built first:

================ ============================================= =========== ======= ====== =========
run              change                                        top setup   hold    DRC    gated
                                                               (ps, SS)    (ps)           max (ps)
================ ============================================= =========== ======= ====== =========
M (``c20a1f3``)  SS-alone tree, matched gates, trunk on M6-M7,  +6.5        +10.8   0      344.5
                 partition pins and SLVT tree, held branches,
                 spare cells
N (``b920fa3``)  switch regions take the free SRAM channels,    +37.8       +12.3   0      332.4
                 three-cut via stacks
O (``fad7d06``)  a whole second global route after repair      +36.7       +12.3   0      330.8
================ ============================================= =========== ======= ====== =========

Slack and hold are the final stage's own report, DRC the router's markers
after the ECO stage, and the last column the greatest arrival at the top's
registers at SS on the flow's extraction (``make clock-segments``, the mean
of early and late arrival, as the clock check takes it). A first trial of
the new tree without the held branches (not routed) read 358 to 373 ps at
the top's registers on placement estimates, with the tree builder's three
small buffers between each gate and the far partitions' pins. Run O was
signed off.

Clock insertion
---------------

The arrivals along the way, late at SS on the flow's extraction, for run L
and for run O:

=========================================== ============= ============= ============
point                                       run L (ps)    budget (ps)   run O (ps)
=========================================== ============= ============= ============
trunk's start (port buffer's output)        52.4          30            31.6
trunk's end (buffer beside the gates)       139.1         85            101.0
gate outputs (fast, div2, div4)             187.2, 168.5  107           140.2, 126.0,
                                                                        130.2
partition clock pins                        281.6 to      207           241.2 to
                                            288.9                       269.5
top registers, ``clk_fast_gated``, late     not measured  not set       up to 355.0
top registers, ``clk_fast_gated``, mean of  387.4         300 to 320    330.8
early and late
=========================================== ============= ============= ============

Run L's register figure is the clock check's on the sign-off's extraction,
run O's the same measure on the flow's.

The trunk gained less than budgeted. Held to M6 and M7 it is routed at the
layers' own width with twice their spacing (run O's ``final.def``: the net
``clock_trunk39898`` carries the rule ``clock_trunk``, WIDTH 32 and SPACING
64 on M6 and M7, with TAPER only at the two pins), but the router took it
over partitions 0 and 1 to keep clear of the channel, 205 um of wire (177
um on M6, 29 um on M7) for a straight 180 um, and it still takes 69 ps. A repeater halfway was tried on the
placed tree and came 7 ps later, so it was not kept.

The gates now stand side by side at (180.95 to 184.36, 74.52) um as three
ICGx4 in SLVT. The tree builder puts a BUFx16f ahead of one of them, the
fast gate in run O, to balance the three trees, so the gates' outputs still
lie 14 ps apart.

Behind the gates the held branches take the partitions' pins 30 to 40 ps
earlier than run L's, and the partitions' own trees are 20 ps shorter, so
the partitions are no longer the latest sinks. The tree builder now delays
the branches (up to 80 ps between a gate and its branch buffer) to meet the
top's own registers, whose tree from the gate is 200 ps deep on average:
five to six stages of SLVT buffers at a leaf slew of 55 ps over a die 370
um wide. That tree is now what limits the insertion.

On the sign-off's extraction (``make check-clocks`` on run O, SS), the
greatest arrivals are:

=================== ================= ================= ========== ===========
clock               top registers     partition         target     verdict
                    (ps)              registers (ps)    (top)
=================== ================= ================= ========== ===========
``clk_fast``        324.1             none              350        met
``clk_fast_gated``  332.9             329.7             350        met
``clk_div2``        337.3             333.2             420        met
``clk_div4``        331.2             326.5             420        met
=================== ================= ================= ========== ===========

Do the top's registers wait for the partitions?
-----------------------------------------------

In run L they did. The partitions' registers were the latest sinks (pins
at 282 to 289 ps, then 96 to 110 ps of the partition's own tree), and the
tree builder delayed the top's registers to within its skew bound of them
(top at most 387.4 ps, partitions at most 378.0 ps). In run O it is the
other way round: the builder delays the held branches, by up to 80 ps
between a gate and its branch buffer, so that the partitions' registers
meet the top's (top at most 332.9 ps, partitions at most 329.7 ps on
``clk_fast_gated``). The skew across the boundary is 31.1 ps at SS and 23.0
ps at FF, against 100 ps.

Taking some of the 100 ps allowance would mean clocking the top's
registers earlier than the partitions'. The boundary paths say no. The
worst path out of a partition, from partition 3 into a stage-2 switch
(``g_stage2[1].g_half[1].u_switch/input_horizon[17]``), has +54.9 ps of
setup at SS in the top's sign-off (run L's worst, out of partition 1, had
+24.8 ps), and it would lose whatever the capture register gained. The
worst path into a partition has +194.9 ps of setup. Flat timing of both
levels together (``make check-flat-timing`` on run O) gives +58.0 ps of
setup at SS and +41.6 ps of hold at FF on the paths that cross the
boundary, and +42.8 ps and +12.2 ps over all paths. No allowance was
taken.

Matched gates
-------------

The three gates that make ``clk_fast_gated``, ``clk_div2`` and ``clk_div4``
are one cell, ICGx4 in SLVT, set when the tree stage starts, placed side by
side in one row at their placed centre, and held (FIRM, dont_touch) through
the tree, repair, routing and the ECO stage. Run L's tree builder had sized
them apart (ICGx4 for the fast gate, ICGx3 for the divided clocks) and
moved them out of their region.

Crossing pairs
--------------

``make check-clocks`` times both routed levels together on the sign-off's
extraction at SS and at FF, and takes every register pair on a path
between two of ``clk_fast``, ``clk_fast_gated``, ``clk_div2`` and
``clk_div4``. For each pair it takes the launch register's clock arrival
less the capture register's, against 80 ps within a level and 100 ps
between levels. No pair is over its limit at either corner. Worst is the
pair with the largest difference, with its sign, and the registers are
named by instance. The tables are from the release run.

At SS, ``func``:

============== ============== =================== ===== ========== ===== ============================================================================ ======================================================================
launch         capture        levels              pairs worst (ps) limit launch register                                                              capture register
============== ============== =================== ===== ========== ===== ============================================================================ ======================================================================
clk_div2       clk_div4       top-top             9242  25.3       80    ``u_rob6/g_div2_counter[5].u_counter.count[28]$_SDFF_PP0_``                  ``u_regs/counter_stage_q[220]$_DFF_P_``
clk_div2       clk_div4       partition-partition 1736  18.1       80    ``u_part1/u_link_regs.g_link[1].g_counter[3].u_counter.count[5]$_SDFF_PP0_`` ``u_part1/u_link_regs.cfg_rdata[5]$_DFFE_PP_``
clk_div2       clk_fast_gated top-top             980   13.4       80    ``u_rob0/g_div2_counter[6].u_counter.count[24]$_SDFF_PP0_``                  ``u_rob0/u_slots/slot_count[12]$_SDFFE_PP0P_``
clk_div2       clk_fast_gated partition-partition 4744  18.0       80    ``u_part3/g_lane[0].u_lane.u_pair_buffer.entries[4][84]$_SDFFE_PP0P_``       ``u_part3/g_lane[0].u_lane.u_last_stage.out_data[52]$_SDFF_PP0_``
clk_div4       clk_div2       top-top             1586  -23.8      80    ``u_regs/counter_stage_q[220]$_DFF_P_``                                      ``u_rob6/g_div2_counter[5].u_counter.byte_full[0]$_SDFF_PP0_``
clk_div4       clk_div2       partition-partition 3208  -17.2      80    ``u_part1/u_link_regs.bin_config[34]$_DFFE_PP_``                             ``u_part1/g_lane[1].u_lane.u_binning.lut_addr[1]$_SDFF_PP0_``
clk_div4       clk_div2       top-partition       60    -21.0      100   ``part_start_stamp[33]$_DFF_P_``                                             ``u_part2/start_stamp_div2[9]$_SDFF_PP0_``
clk_div4       clk_fast_gated top-top             5584  -17.4      80    ``u_regs/counter_clear_q[51]$_DFF_P_``                                       ``u_rob6/g_fast_counter[3].u_counter.byte_full[2]$_SDFF_PP0_``
clk_div4       clk_fast_gated top-partition       80    26.2       100   ``part_start_stamp[7]$_DFF_P_``                                              ``u_part0/start_stamp_fast[7]$_SDFF_PP0_``
clk_fast       clk_div2       top-top             1     1.5        80    ``u_clkgen.core_reset_q$_DFF_P_``                                            ``rst_div2_q$_DFF_P_``
clk_fast       clk_div2       top-partition       4     7.2        100   ``u_clkgen.core_reset_q$_DFF_P_``                                            ``u_part0/rst_div2_n$_DFF_P_``
clk_fast       clk_div4       top-top             1     4.9        80    ``u_clkgen.core_reset_q$_DFF_P_``                                            ``rst_div4_q$_DFF_P_``
clk_fast       clk_div4       top-partition       4     13.5       100   ``u_clkgen.core_reset_q$_DFF_P_``                                            ``u_part0/rst_div4_n$_DFF_P_``
clk_fast       clk_fast_gated top-top             1     2.8        80    ``u_clkgen.core_reset_q$_DFF_P_``                                            ``rst_fast_q$_DFF_P_``
clk_fast       clk_fast_gated top-partition       4     20.5       100   ``u_clkgen.core_reset_q$_DFF_P_``                                            ``u_part0/rst_fast_n$_DFF_P_``
clk_fast_gated clk_div2       top-top             762   -13.7      80    ``u_rob0/u_slots/slot_count[12]$_SDFFE_PP0P_``                               ``u_rob0/g_div2_counter[6].u_counter.count[25]$_SDFF_PP0_``
clk_fast_gated clk_div2       partition-partition 448   -18.0      80    ``u_part3/g_lane[0].u_lane.u_last_stage.out_data[52]$_SDFF_PP0_``            ``u_part3/g_lane[0].u_lane.u_pair_buffer.entries[0][84]$_SDFFE_PP0P_``
clk_fast_gated clk_div4       top-top             1655  16.2       80    ``u_rob6/g_fast_counter[1].u_counter.count[29]$_SDFF_PP0_``                  ``u_regs/counter_stage_q[221]$_DFF_P_``
============== ============== =================== ===== ========== ===== ============================================================================ ======================================================================

At FF, ``func``:

============== ============== =================== ===== ========== ===== ============================================================================ =============================================================================
launch         capture        levels              pairs worst (ps) limit launch register                                                              capture register
============== ============== =================== ===== ========== ===== ============================================================================ =============================================================================
clk_div2       clk_div4       top-top             9242  20.6       80    ``u_rob7/g_div2_counter[6].u_counter.count[2]$_SDFF_PP0_``                   ``u_regs/counter_stage_q[226]$_DFF_P_``
clk_div2       clk_div4       partition-partition 1736  14.7       80    ``u_part1/u_link_regs.g_link[1].g_counter[3].u_counter.count[5]$_SDFF_PP0_`` ``u_part1/u_link_regs.cfg_rdata[5]$_DFFE_PP_``
clk_div2       clk_fast_gated top-top             980   16.1       80    ``u_rob2/u_drain/drain_step$_SDFFE_PP0P_``                                   ``u_rob2/u_slots/horizon[6]$_SDFFE_PP0P_``
clk_div2       clk_fast_gated partition-partition 4744  15.6       80    ``u_part3/g_lane[0].u_lane.u_pair_buffer.entries[4][84]$_SDFFE_PP0P_``       ``u_part3/g_lane[0].u_lane.u_last_stage.out_data[52]$_SDFF_PP0_``
clk_div4       clk_div2       top-top             1586  -20.9      80    ``u_regs/counter_clear_q[62]$_DFF_P_``                                       ``u_rob7/g_div2_counter[6].u_counter.count[2]$_SDFF_PP0_``
clk_div4       clk_div2       partition-partition 3208  -14.3      80    ``u_part1/u_link_regs.clear[10]$_DFF_P_``                                    ``u_part1/u_link_regs.g_link[1].g_counter[2].u_counter.count[27]$_SDFF_PP0_``
clk_div4       clk_div2       top-partition       60    -22.6      100   ``part_start_stamp[33]$_DFF_P_``                                             ``u_part2/start_stamp_div2[9]$_SDFF_PP0_``
clk_div4       clk_fast_gated top-top             5584  -18.0      80    ``u_regs/counter_clear_q[51]$_DFF_P_``                                       ``u_rob6/g_fast_counter[3].u_counter.byte_full[2]$_SDFF_PP0_``
clk_div4       clk_fast_gated top-partition       80    -21.9      100   ``part_link_en[4]$_DFF_P_``                                                  ``u_part2/link_enable_fast[0]$_SDFF_PP0_``
clk_fast       clk_div2       top-top             1     -5.4       80    ``u_clkgen.core_reset_q$_DFF_P_``                                            ``rst_div2_q$_DFF_P_``
clk_fast       clk_div2       top-partition       4     -12.9      100   ``u_clkgen.core_reset_q$_DFF_P_``                                            ``u_part2/rst_div2_n$_DFF_P_``
clk_fast       clk_div4       top-top             1     0.7        80    ``u_clkgen.core_reset_q$_DFF_P_``                                            ``rst_div4_q$_DFF_P_``
clk_fast       clk_div4       top-partition       4     -11.8      100   ``u_clkgen.core_reset_q$_DFF_P_``                                            ``u_part2/rst_div4_n$_DFF_P_``
clk_fast       clk_fast_gated top-top             1     1.9        80    ``u_clkgen.core_reset_q$_DFF_P_``                                            ``rst_fast_q$_DFF_P_``
clk_fast       clk_fast_gated top-partition       4     -11.3      100   ``u_clkgen.core_reset_q$_DFF_P_``                                            ``u_part2/rst_fast_n$_DFF_P_``
clk_fast_gated clk_div2       top-top             762   -16.2      80    ``u_rob0/u_slots/slot_count[12]$_SDFFE_PP0P_``                               ``u_rob0/g_div2_counter[6].u_counter.count[25]$_SDFF_PP0_``
clk_fast_gated clk_div2       partition-partition 448   -15.6      80    ``u_part3/g_lane[0].u_lane.u_last_stage.out_data[52]$_SDFF_PP0_``            ``u_part3/g_lane[0].u_lane.u_pair_buffer.entries[0][84]$_SDFFE_PP0P_``
clk_fast_gated clk_div4       top-top             1655  16.2       80    ``u_rob6/g_fast_counter[1].u_counter.count[29]$_SDFF_PP0_``                  ``u_regs/counter_stage_q[221]$_DFF_P_``
============== ============== =================== ===== ========== ===== ============================================================================ =============================================================================

Spare cells
-----------

Both levels carry spare-cell groups for metal-only changes
(``flow/README.rst``, Spare cells). Each group holds a tie-low cell, three
INVx2, a NAND2x1, a NOR2x1, an AO22x1 as the 2:1 mux (the kit has no mux
cell) and a BUFx2, all RVT, inputs tied low, outputs open, dont_touch, and
named ``spare_<group>_<cell>``:

=========== ======= ================= ======= =========== =============
level       groups  grid (um)         cells   area (um2)  reach (um)
=========== ======= ================= ======= =========== =============
partition   9       3 x 3, 26.3 x     72      5.4         18.1
                    25.4
top         54      13 x 6, 28.3 x    432     32.3        21.2
                    25.4
=========== ======= ================= ======= =========== =============

Reach is the farthest row point from its nearest group's place before legal
placement, from the placement log of runs M to O. The groups hold no flip-flop:
a flop with its clock tied is an unclocked register pin to the timing
checks, and the sign-off's constrained check would fail on it. The
sign-off's structure check passed on the partition with the spares and no
allowance (``--only structure``, then the whole sign-off), so none was
added. The hand-off lists every spare with its group, master and place in
``LEVEL.spares.csv``.

Global route overflow
---------------------

Release 1.0's top handed detailed routing 242 overflowed gcell edges, with
the tightest spot at (113, 100) um at 121%. The spot lay over the lookup
SRAM ``g_lut[2]``, where M6 is the only horizontal layer and an M6 strap of
the SRAM grid takes a whole gcell row. 52 nets crossed it, most of them
between register-engine cells that the placer had put in the one SRAM
channel that no switch region held, next to partition 1's configuration
pins, and the lookup read data. Half the overflow lay in the stage-2 arm of
the channel below it, filled to 89% of its rows. A second cause lay under
the M7 strap pairs, where the grid's M2 to M7 via stacks, seven cuts
across, left M3 and M5 pads on every rail that closed the vertical tracks.

Three changes followed. The SRAM channels that stage 3 leaves free over a
stage-2 arm join that switch's region (commit ``b920fa3``), the via stacks
are three cuts across, and after repair at global route the top routes
every net again rather than the repaired ones alone (``fad7d06``):

=============================== ======================= =====================
global route, top               release 1.0 (run L)     release 1.1 (run O)
=============================== ======================= =====================
first route, over capacity      242 edges, 4.4% of the  26 edges, 2.7% of the
                                die, worst 121%         die, worst 121%
handed to detailed routing      not recorded            44 edges
after detailed routing          0 violations            0 violations
=============================== ======================= =====================

Every remaining edge is one track over the adjusted capacity with free
tracks left, as the router reports them. They lie in the horizontal channel where the
stage-2 and stage-3 switches meet (x 137 to 143 and 191 um) and over the
lookup SRAM at x 280 um. Halving the SRAM grid's M6 straps did not reduce
them, nor did lower layer adjustments (14 edges left), so detailed routing
still starts with an overflow, against the aim of none.

Release 1.1
===========

Release 1.1 is a layout change with no RTL change. It takes on the clock
insertion delay at the top's registers, which release 1.0 missed (387.5 ps
for ``clk_fast`` at SS against 350 ps), matches the divider's three clock
gates, adds spare cells at both levels, and removes the router's STA-3438
warning.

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

The router's STA-3438 warning
-----------------------------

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
tracks left (GRT-9010). They lie in the horizontal channel where the
stage-2 and stage-3 switches meet (x 137 to 143 and 191 um) and over the
lookup SRAM at x 280 um. Halving the SRAM grid's M6 straps did not reduce
them, nor did lower layer adjustments (14 edges left), so detailed routing
still starts with an overflow, against the aim of none.

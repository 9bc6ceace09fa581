Power recovery, release 1.3
===========================

Release 1.2 signed off at 128.1 mW for the top and 5.20 mW for the
partition, on the locked workload run at TT. Release 1.3 aims at 112.5 and
4.55 mW, about 12% less, with every target of the specification held. The
tables below come from ``scripts/power_table.py`` (``make power-tables``)
on the sign-off's power check, which sums ``power/instances.tsv`` by report
group, unit and cell class and fails on a total that does not add up.

Release 1.2's figures were measured on its rebuild (``make
rebuild-release-1.2``, whose final DEF and GDS matched the release's
checksums), with ``signoff run ... --only power`` at each level in the
rebuild's own folder. Release 1.3's come from the working sign-off of run R
(``make signoff`` at commit ``5f7544c``, written to ``runs/signoff.csv``
at ``775419d``), whose layouts the release run built again.

Where the power went in release 1.2
-----------------------------------

In the partition, flip-flops took 3.53 of 5.20 mW (68%) and the clock
tree 1.55 mW, with 3,223 hold multiplexers feeding 3,223 flops. The link
FIFOs (1.01 mW for both lanes) and the pair buffers (0.67 mW) were the
largest units, both storage that holds its value on most edges and is
clocked on every one. At the top, the SRAMs' Liberty figure was 50.6 of
the 75.3 mW of the top's own instances, because the models charge every
clock edge and every SRAM clock ran free; the reorder buffers took 44.8 mW
and the lookup ports 13.2 mW, most of it their SRAMs. Flops took 16.2 mW
and the clock tree 7.2 mW. So the levers, largest first, were the SRAM
clocks, the partition's storage banks, and the top's register banks.

Release 1.2's record gives the top 128.087 mW, and the rebuild's power
check gave 107.275 mW. The gap is 20.812 mW, exactly four times the
partition's 5.2028 mW. The sign-off counts each copy of a hardened block
with the power of that block's own run only when that run is a whole one
that passed (the sign-off's help, section levels), and the rebuild's
partition run was ``--only power``. The two checks' notes show it: the
rebuild's says the power of ``sfh_ingress`` "is only what Liberty and
power.macro_mw state", and release 1.3's says "each sfh_ingress counts with
the 3.265 mW of its own run". Release 1.2's top is otherwise the same
to the byte, so the table below adds the four partitions to the rebuild's
figure to compare like with like. Release 1.3's whole run counts them
itself (see below).

Levers
------

====================================================== =========== =========== ================
lever                                                  release 1.2 release 1.3 saved
====================================================== =========== =========== ================
link FIFO words gated, both lanes (mW)                 1.008       0.168       -0.840
pair buffer entries gated, both lanes (mW)             0.668       0.053       -0.615
partition clock tree (mW)                              1.551       1.079       -0.472
partition, sign-off total (mW)                         5.203       3.265       -1.937 (-37.2%)
SRAM clocks gated, top: the SRAMs' Liberty figure (mW) 50.622      5.846       -44.776
top's own instances (mW)                               75.275      30.836      -44.439
top, sign-off total (mW)                               128.087     75.898      -52.189 (-40.7%)
====================================================== =========== =========== ================

The gating went in as one RTL change, so its levers were not laid out one
at a time: the split above is by unit and class from the same two runs.
Each bank gate has its own enable, the word's or entry's write, from the
stage before, so it meets the gate's setup at SS with over a nanosecond to
spare (``doc/design_review.rst``, Clock gating of release 1.3). The SRAM
models charge per clock edge, so a real SRAM would save less than the
Liberty figure shows; the assumed 1.5 and 2.5 mW per instance stay in the
total unchanged. Three levers were not taken, since the
targets were met without them: gating the top's own register banks (switch
buffers, reorder slots, packer), quieting data that toggles on idle cycles,
and downsizing or threshold choice on paths with slack. The clock tree was
left to the tree builder, which builds it for the gated load.

Partition
---------

By report group, in mW (the clock group is the tree and the gates, the
sequential group the flops):

============= =========== =========== ========
group         release 1.2 release 1.3 change
============= =========== =========== ========
total         5.203       3.265       -37.2%
internal      4.112       2.519       -1.593
switching     1.080       0.725       -0.355
leakage       0.011       0.022       +0.011
clock         1.551       1.093       -0.458
sequential    3.528       2.060       -1.468
combinational 0.123       0.112       -0.011
============= =========== =========== ========

By unit, in mW (the row without a unit holds the clock tree and the
partition's own glue):

====================== =========== =========== ======
unit                   release 1.2 release 1.3 change
====================== =========== =========== ======
g_lane[N], 2 copies    2.305       0.850       -1.455
of which u_fifo        1.008       0.168       -0.840
of which u_pair_buffer 0.668       0.053       -0.615
u_stage1               0.768       0.769       +0.001
u_link_regs            0.422       0.422       0.000
no unit in the name    1.708       1.225       -0.483
====================== =========== =========== ======

By cell class:

======================= =============== ===============
class                   release 1.2     release 1.3
                        cells, mW       cells, mW
======================= =============== ===============
clock tree buffers      137, 1.551      278, 1.079
clock gates             0, 0            58, 0.014
flip-flops              5,838, 3.528    5,838, 2.060
hold multiplexers       3,223, 0.006    781, 0.005
spare cells             72, 0.000       72, 0.000
other logic             14,467, 0.118   11,310, 0.107
fill, decap and tap     25,860, 0       20,698, 0
======================= =============== ===============

The flops are the same 5,838, and their power fell by 1.47 mW because the
3,428 gated ones are clocked only on their writes. The tree has twice the
buffers, since each gate drives a branch of its own, but less load, and
its power fell by 0.47 mW. Leakage doubled, to 0.022 mW, and the rise is in
the tree buffers, which are SLVT (their leakage went from 6.6 to 17.6 uW). The
hold multiplexers left are those of the registers that are not gated.

Top
---

The sign-off's total is the top's own instances, plus each partition at
its own run's figure and the assumed SRAM figures. Release 1.2's row for
the partitions is the record's (4 x 5.203 mW), which the rebuild's check
left out (above). In mW:

================================ =========== =========== ========
part                             release 1.2 release 1.3 change
================================ =========== =========== ========
total                            128.087     75.898      -40.7%
top's own instances              75.275      30.836      -44.439
four partitions, own runs        20.812      13.062      -7.750
SRAMs, assumed figures           32.000      32.000      0
================================ =========== =========== ========

By report group, for the top's own instances and the macro group:

============= =========== =========== ========
group         release 1.2 release 1.3 change
============= =========== =========== ========
internal      67.223      22.846      -44.377
switching     5.949       5.882       -0.067
leakage       2.104       2.108       +0.004
clock         7.236       7.554       +0.318
sequential    16.203      16.188      -0.015
combinational 1.215       1.248       +0.033
macro         82.622      50.908      -31.714
============= =========== =========== ========

The rebuild's macro group of 82.622 mW leaves out the partitions, as its
total does; release 1.3's 50.908 mW holds them (13.062 mW).

By unit, in mW:

===================== =========== =========== ========
unit                  release 1.2 release 1.3 change
===================== =========== =========== ========
u_robN, 8 copies      44.821      11.431      -33.390
g_lut[N], 8 copies    13.240      1.880       -11.360
g_stage3[N], 2        5.295       5.279       -0.016
g_stage2[N], 2        3.954       3.971       +0.017
u_regs                0.176       0.173       -0.003
no unit in the name   7.756       8.066       +0.310
===================== =========== =========== ========

By cell class:

============================ =============== ===============
class                        release 1.2     release 1.3
                             cells, mW       cells, mW
============================ =============== ===============
SRAMs (Liberty figure)       16, 50.622      16, 5.846
clock tree buffers           615, 7.201      584, 7.473
clock gates                  3, 0.011        27, 0.051
flip-flops                   15,437, 16.203  15,437, 16.188
hold multiplexers            6,274, 0.052    6,484, 0.052
spare cells                  432, 0.000      392, 0.000
other logic                  73,089, 1.186   74,926, 1.227
fill, decap and tap          85,528, 0       83,309, 0
============================ =============== ===============

The SRAMs' Liberty figure fell from 50.6 to 5.8 mW, since the models
charge each clock edge and the gated clocks now reach an SRAM only on its
accesses. The 24 new gates are the lookup gates and the reorder buffers'
write and read gates. The top's flops are now its largest class, at 16.2
mW, with the top's switch buffers, reorder slots and packer still clocked
through hold multiplexers. The rest of the top moved by less than half a
milliwatt: its tree takes 0.27 mW more for the gated SRAM branches, and the
spare cells are 392 in place of 432 (49 groups of 8 against 54), since the
groups stand on a grid over the core and the lower die has fewer tiles
clear of the macros.

The 1,035 cells of release 1.2
------------------------------

Release 1.2's synthesis gave 1,035 more cells than release 1.1's for a
change of three cells an output. They came from synthesis variation, not
from the change. With the credit counter's saturation taken out again, the
netlist was byte-identical to release 1.1's, and over eight seeds the two
packers differed by -1,731 to +1,035 cells, the packer itself by about 4
cells an instance. Release 1.3 is synthesized from its own RTL, with the
default seed.

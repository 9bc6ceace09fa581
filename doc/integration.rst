Sainfoin-HD integration
=======================

Sainfoin-HD is the time-stamp-ordering hit dispatcher of the track-finding
trigger chip. It takes hit words from eight detector-layer links at
312.5 MHz, looks up in an SRAM per link which track-engine cells a hit can
reach, sends up to two copies of each hit through a replicating butterfly,
and hands each of its eight outputs to the track-engine array through a
reorder buffer, in stamp order. It is built in ASAP7 at 1.125 GHz as one
hard block, ``sainfoin_hd``, over four copies of one hardened partition,
``sfh_ingress``, with eight lookup and eight reorder SRAMs. The chip places
it as a single macro with pins on its west, south and north edges.

The behaviour behind the ports is given in the Sainfoin-HD specification
and in the Sainfoin-HD interface description. The links may drift apart by
a few stamps. On the testbench's traffic no copy is lost with the links up
to six stamps apart, because the reorder buffer writes the leading links'
copies into the next lap of its window. At full rate, links seven stamps
apart lose the copies that would overtake the drain, and at eight stamps
apart every copy of a leading link beyond the window is dropped as early
(specification, sections Reorder buffer and Traffic and throughput).

Release 1.2 is run O's top with a metal-only change (run P): 64 spare cells
make each output's credit counter saturate (``runs/eco_1.2.rst``). Its
cells, places, ports, pin shapes, outline and clock tree are run O's, as
the sign-off's frozen check found, and only the masks of M2 to M7 and V1 to
V6 change. The figures of run O below stand for release 1.2 too, but for
the top's cell count after synthesis (65,125 from the new RTL), the spare
cells, of which the ECO used 64 at the top, and the paths from the
``arr{j}_credit`` inputs, which now pass the patch (the flow's slack of
``arr_clk`` at SS went from +1,302.5 to +1,301.8 ps).

Release 1.3 is a respin from new RTL (run R, ``runs/release_1.3.rst``):
the link FIFO words, the pair buffer entries and the lookup and reorder
SRAM clocks are gated, for power. The ports, their order, edges and layers
are release 1.2's, and so is the function at the ports, cycle for cycle.
The die is 9.72 um lower, 369.36 x 145.80 um (53,852.7 um2), because the
gated partitions need less area (79.92 x 68.04 um). The SRAM row and the
north strip move down with it (lookup SRAMs at y = 79.824 um, reorder
SRAMs at y = 88.224 um), the north pins stand on the lower north edge, and
the west pins, spread over the height, move. On the workload at TT the
block takes 75.9 mW in place of 128.1. The hand-off views of release
1.3 hold its own positions, and the tables below stay run O's.

Release 1.5 is laid out from the current RTL (run T, ``runs/release_1.5.rst``),
in which OVERFLOW is kept on ``clk_div4``. The ports, their order, edges and
layers stay as before. The partition is 79.92 x 66.96 um and the die
369.36 x 144.18 um (53,253.3 um2), so the lookup SRAMs stand at y = 78.96 um
and the reorder SRAMs at y = 87.36 um, and the north and west pins move
with the height. The hand-off views of release 1.5 hold its own positions.
The outline and instance tables, the table of clock-tree targets, power,
drop, timing and hold at the boundary below are run T's. The pin, supply,
scan and spare-cell tables and the clock tree's segment figures stay run
O's.

Measured figures below name their run: run T, the layout of release 1.5,
where the table or sentence says so, and otherwise run O, the layout of
release 1.1, in which both levels were built again from synthesis with the
same RTL as release 1.0, a new clock tree at the top and spare cells. Where a figure
was not measured again on run O, the figure of run L (release 1.0) stands
and is marked as run L's. Positions and sizes come from the routed DEF,
clock arrivals from the clock check on the sign-off's extraction, and
timing, power, drop and cell counts from the sign-off reports. Every figure
names its run, and will change with later runs.

Outline
-------

============================ ================================================
item                         value
============================ ================================================
die, run T                   369.36 x 144.18 um (53,253.3 um2)
origin                       lower left corner of the die at (0, 0)
rows                         site ``asap7sc7p5t``, 0.54 um inside the die edge
routing layers               M1 to M7, nothing above M7
supply pins                  VDD and VSS straps on M7
signal pins, run O           1,810 (west 207, south 536, north 1,067)
cells of the top, run T      66,354 from synthesis, buffers and ties aside,
                             with 15,437 registers (66,400 planned)
spare cells, run O           54 groups at the top and 9 in each partition
                             (see Spare cells)
east edge                    no pins
views of the top             routed DEF, GDS, netlist and SPEF, and from the
                             hand-off the constraints of both modes and a
                             scan table
============================ ================================================

The width is fixed. The SRAM row sets it, with sixteen SRAMs and seventeen
channels of at most 10 um. The height is the partition row, a channel, the
SRAM row and a north strip that takes the top's own cells at 56% of the free
area, so it follows the top's netlist and can change when the netlist does.
The flow writes a LEF and timing views for the partition only, not for the
top.

The SRAMs have no layout in the kit, so the block's GDS holds each of them
as an empty cell under its own name, and the chip's GDS merge must bring
their layouts. Sign-off takes them as black boxes drawn as their LEF pins.

Inside the block the partitions stand in a row along the south edge, each
under its own links' pins. The SRAM row stands above a horizontal channel,
with all SRAM tops level at 120.96 um, and the north strip above it holds
the array-link logic. Positions are those of run T's routed layout.

=================================== ================== =============== ================================= ======
instance                            master             size (um)       lower left (um)                   orient
=================================== ================== =============== ================================= ======
``u_part0`` to ``u_part3``          sfh_ingress        79.92 x 66.96   x = 9.936 + 89.856p, y = 2.16     R0
``g_lut[k].u_lut_port.u_ram/u_ram`` fakeram_256x64     16.72 x 42      y = 78.96                         R0, MY
``u_rob{j}/u_ram/u_ram``            fakeregfile_128x64 8.36 x 33.6     y = 87.36                         R0, MY
=================================== ================== =============== ================================= ======

Over partition p stand lookup SRAMs 2p (R0) and 2p+1 (MY), then reorder
SRAMs 2p (R0) and 2p+1 (MY), so that every SRAM pin edge faces a channel.

Pins
----

The pin script places every signal pin on the die edge, and along each edge
neighbouring pins alternate between the two layers of that edge. The order
and layers below come from the flow's settings. The positions are those of
run O's routed DEF, in um along the edge from the die's lower left corner,
and no pin moved from run L. West pins are spread evenly over the die
height and move when the height changes. ``clk_fast`` takes the west slot
on M6 nearest the middle of the horizontal channel, which lies between the
partition tops (79.38 um) and the SRAM bottoms (89.328 um), and the other
west pins keep their order around it. North pins are spread over the fixed
width. Every south pin stands right under the partition pin that it feeds,
on that pin's layer.

===== =================================================== ======= ====== ===================
edge  pins, in order                                      count   layers position (um)
===== =================================================== ======= ====== ===================
west  ``rst_n``, ``pclk``, ``presetn``                    3       M4, M6 y = 152.604, 151.888, 151.164
west  ``apb_*``                                           85      M6, M4 y = 150.416 to 88.464
west  ``test_mode``, ``scan_en``                          2       M4, M6 y = 87.756, 86.992
west  ``scan_in[0]`` to ``scan_in[2]``                    3       M4, M6 y = 86.268 to 84.780
west  ``clk_fast``                                        1       M6     y = 84.048
west  ``scan_in[3]`` to ``scan_in[57]``                   55      M4, M6 y = 83.340 to 43.500
west  ``scan_out[0]`` to ``scan_out[57]``                 58      M6, M4 y = 42.768 to 0.732
south link k: ``lnk_clk{k}``, ``lnk_rst_n{k}``,           8 x 67  M3, M5 see below
      ``rx{k}_valid``, ``rx{k}_data[0]`` to ``[63]``
north ``arr_clk``, ``arr_phase``, ``arr_ready``           3       M5, M7 x = 0.348, 0.720, 1.020
north output j: ``arr{j}_credit``, then data, eoe and     8 x 133 M5, M7 see below
      valid interleaved by bit from bit 0
===== =================================================== ======= ====== ===================

West pins stand about 0.74 um apart, north pins about 0.35 um and south
pins about 0.59 um. On the south and north edges each link and each output
takes one span:

===== ============= ========================== ====== ==============================
link  partition     span along the south edge  output span along the north edge
===== ============= ========================== ====== ==============================
0     ``u_part0``   x = 10.377 to 49.581       0      x = 1.360 to 47.056
1     ``u_part0``   x = 50.172 to 89.436       1      x = 47.388 to 93.036
2     ``u_part1``   x = 100.233 to 139.437     2      x = 93.392 to 139.024
3     ``u_part1``   x = 140.028 to 179.292     3      x = 139.356 to 185.004
4     ``u_part2``   x = 190.089 to 229.293     4      x = 185.360 to 230.992
5     ``u_part2``   x = 229.884 to 269.148     5      x = 231.372 to 277.020
6     ``u_part3``   x = 279.945 to 319.149     6      x = 277.392 to 323.024
7     ``u_part3``   x = 319.740 to 359.004     7      x = 323.340 to 369.036
===== ============= ========================== ====== ==============================

Each pin is a rectangle of the layer's size, centred on its position and
touching the die edge:

====== ==================
layer  pin size (um)
====== ==================
M3     0.018 x 0.038
M4     0.084 x 0.024
M5     0.024 x 0.084
M6     0.070 x 0.032
M7     0.032 x 0.070
====== ==================

Supply
------

The block has one supply domain, VDD and VSS. Its only supply pins are
the straps of its grid on M7, which run north to south over the whole die
in VSS and VDD pairs.

===== ====== ========== ========== ============================ ===== =====================
net   layer  width (um) pitch (um) first strap, left edge (um)  count extent in y (um), run O
===== ====== ========== ========== ============================ ===== =====================
VSS   M7     0.544      5.4        x = 2.268                    68    0.513 to 152.847
VDD   M7     0.544      5.4        x = 2.940                    68    0.531 to 152.829
===== ====== ========== ========== ============================ ===== =====================

Under them the rows have M1 and M2 rails (0.018 um at a 0.54 um pitch). M6
straps (0.288 um, 5.4 um pitch) run only over the partitions and the SRAMs.
Over a partition they land on its own supply pins, which are M5 straps
(0.12 um, 5.4 um pitch). Over an SRAM they meet M5 straps (0.12 um, 2.16 um
pitch) that reach its M4 supply pins. The free area has no M6 straps,
because they blocked the via stacks from the rails to M7. Since run O
these stacks are three cuts across (at an 80 nm cut pitch), where run L's
were seven, so that their M3 and M5 pads leave the vertical tracks under
the M7 strap pairs free for signal routing.

Clocks
------

``clk_fast`` comes from the chip PLL at 1.125 GHz and enters on the west
edge at the height of the horizontal channel. It feeds the clock generator
``u_clkgen``, which makes the three core clocks through three integrated
clock gates, all on the same root:

* ``clk_fast_gated`` through ``u_gate_fast``, whose enable is a register
  loaded with 1 on every edge,
* ``clk_div2`` through ``u_gate_div2``, enabled when bit 0 of a 2-bit phase
  counter is 0,
* ``clk_div4`` through ``u_gate_div4``, enabled when the phase is 0.

The ungated ``clk_fast`` clocks only the clock generator's own registers
(the reset synchroniser, the core reset register, the phase counter and the
fast gate's enable). Every other register of the core, the partitions'
``clk_fast`` included, runs on a gated clock. The phase counter is held at 0
while the core reset is asserted and while ``scan_en`` is 1. In that time
``clk_div2``, ``clk_div4`` and ``arr_clk`` pulse on every ``clk_fast`` edge.
After either ends, ``clk_div2`` and ``clk_div4`` rise together on the first
``clk_fast`` edge and on every fourth edge after it.

Clocks in the functional mode:

================ ========================================= ========== ======================= ============
clock            defined on                                period     edges or waveform       setup unc.
                                                           (ps)                               (ps)
================ ========================================= ========== ======================= ============
clk_fast         port ``clk_fast``                         888.9      rise 0, fall 444.45     26.7
clk_fast_gated   ``u_clkgen.u_gate_fast.u_icg/GCLK``       888.9      clk_fast edges 1, 2, 3  26.7
clk_div2         ``u_clkgen.u_gate_div2.u_icg/GCLK``       1,777.8    clk_fast edges 1, 2, 5  53.4
clk_div4         ``u_clkgen.u_gate_div4.u_icg/GCLK``       3,555.6    clk_fast edges 1, 2, 9  106.7
arr_clk          port ``arr_clk``                          3,555.6    clk_div4, divided by 1  106.7
lnk_clk0 to 7    ports ``lnk_clk{k}``                      3,200      rise 0, fall 1,600      96
pclk             port ``pclk``                             10,000     rise 0, fall 5,000      300
================ ========================================= ========== ======================= ============

Hold uncertainty is 8 ps on every clock. The divided clocks are high for
half a ``clk_fast`` period (444.45 ps), and every path among
``clk_fast_gated``, ``clk_div2`` and ``clk_div4`` is timed as a synchronous
path.

The link clocks and ``pclk`` are asynchronous to the core clocks and to
each other, so the chip may run them at any phase. Their crossings pass
through two-flop synchronisers (Gray-coded FIFO pointers for the links, a
four-phase handshake for APB), and each crossing path is bounded to one
``clk_div2`` period (1,777 ps) without clock latency and has no hold check.

``arr_clk`` is ``clk_div4`` itself, taken from the output of its gate and
forwarded to the array beside the array link, so that the array samples
each beat on the ``arr_clk`` edge after the one that launches it. It leaves
at the west end of the north edge, and the pins of output 7 lie 323 to 369
um from it. The array link is timed against ``arr_clk`` at its pin, so the
skew between ``arr_clk`` and the data pins is part of the timing (see Port
budgets).

Clock tree
----------

The clock generator stands near the die's centre line, 180 um from the
``clk_fast`` pin, so that its three gated trees spread east and west over
equal distances. Its cells are placed in a region at the head of the
gap between ``u_part1`` and ``u_part2``, just under the horizontal channel
(x = 180.7 to 188.6 um, y = 73.4 to 79.4 um). A trunk takes ``clk_fast``
there. A ``BUFx24_ASAP7_75t_SL`` beside the pin (lower left at x = 2.700,
y = 83.700 um) drives one wire on M6 and M7 to a second one beside the
gates (lower left at x = 180.846, y = 74.250 um). The wire has the layers'
own width and twice their spacing (rule ``clock_trunk`` in the DEF). No
wide rule is asked for, because the router wrote run L's wide trunk at the
least width anyway. Both buffers, the wire and the port's net are held,
because the tree builder otherwise strings its own small buffers along the
channel and puts a root buffer between the pin and the trunk. In run O the
router took the trunk over ``u_part0`` and ``u_part1``, 205 um in all, 177
um of it on M6.

The RTL instantiates the three clock gates as ``ICGx2_ASAP7_75t_R``. The
tree stage makes all three ``ICGx4_ASAP7_75t_SL``, places them side by side
in one row at their placed centre and holds them in place and size through
routing, so that the fast and the divided clocks leave the generator with
matched delays. In run O they stand in the region at x = 180.954 to
184.356 um, y = 74.520 um, with ``u_gate_div2``, ``u_gate_div4`` and
``u_gate_fast`` from west to east. The tree builder put one
``BUFx16f_ASAP7_75t_SL`` ahead of the fast gate, so the gates' outputs
still lie 14 ps apart (125.5, 129.5 and 139.8 ps late at SS for div2, div4
and fast). The region holds the cells in global placement only, and the
generator's six registers lie in or just below it (x = 181.3 to 183.9 um,
y = 72.1 to 77.2 um).

Each of the twelve partition clock pins has a held branch of its own. A
``BUFx24_ASAP7_75t_SL`` beside the gates drives an M6 and M7 wire with the
same spacing rule (``clock_branch``) to a ``BUFx12_ASAP7_75t_SL`` just north
of the pin. In run O these wires are 50 to 57 um long to ``u_part1`` and
``u_part2`` and 139 to 149 um to ``u_part0`` and ``u_part3``. The partition
takes its three clock pins at the middle of its north edge (``clk_fast``,
``clk_div2`` and ``clk_div4`` at x = 39.756, 39.969 and 40.140 um from its
west edge, on M5, M3 and M5), and its own tree is built of SLVT buffers,
137 of them in run O. The rest of the top's tree is also SLVT, 594 buffers
in run O besides the trunk's 2 and the branches' 24.

Here is where the time goes on the way to a register of output 6's packer
on ``clk_div4``, at SS with the derates of 0.95 (early) and 1.05 (late).
The arrivals come from the clock check's report on run O's sign-off
extraction (the launch and capture clock paths of ``arr6_eoe[0]`` and the
register's own arrival), and the check itself takes the mean of early and
late.

========================================= ============ ============
point on the way                          early (ps)   late (ps)
========================================= ============ ============
``clk_fast`` pin                          4.4          6.1
trunk buffer beside the pin               27.0         31.6
trunk buffer beside the gates             87.9         100.7
output of ``u_gate_div4``                 112.8        129.5
register clock pin, five buffers later    296.8        341.0
========================================= ============ ============

The tree balances the top's registers against the partitions' within its
50 ps skew bound. The held branches bring the partitions' clock pins to 226
to 253 ps (the mean of early and late at SS, from the clock segment report
on the layout's own extraction), and the partitions' own trees add 81.5 to
96.0 ps (the mean arrival by clock in the partition's sign-off), so the
top's registers are now the latest sinks.
The six ``clk_fast`` registers of the clock generator are delayed through
the fast gate's ``BUFx16f`` and a chain of ten ``BUFx4`` to the same
arrival, so that the crossing pairs stay within 80 ps.

The clock check measures the arrival at every register's clock pin from the
``clk_fast`` pin, with the partitions' netlists and wires in place.
Insertion is the greatest arrival in a group. The figures of run O are
those of ``make check-clocks`` on the sign-off's extraction of both levels,
at SS and at FF.

================================================= ============== ============== ==============
measure                                           target         run T, SS      run T, FF
================================================= ============== ============== ==============
insertion at the top's registers, clk_fast        350 ps         327.3 ps       220.7 ps
insertion at the top's registers, clk_fast_gated  350 ps         341.4 ps       235.4 ps
insertion at the top's registers, clk_div2        420 ps         338.0 ps       234.4 ps
insertion at the top's registers, clk_div4        420 ps         338.7 ps       233.4 ps
insertion at the partitions' registers,           595 ps         336.6 ps       237.1 ps
clk_fast_gated
insertion at the partitions' registers, clk_div2  714 ps         335.6 ps       233.8 ps
insertion at the partitions' registers, clk_div4  714 ps         327.1 ps       228.7 ps
skew within a domain, core clocks, top            80 ps          27.3 ps        19.2 ps
skew within a domain, core clocks, partition      80 ps          8.2 ps         6.4 ps
skew within a domain, ``lnk_clk0`` to 7           80 ps          6.0 ps         5.4 ps
skew within a domain, ``pclk``                    80 ps          1.4 ps         1.6 ps
skew across the partition boundary                100 ps         30.6 ps        19.9 ps
worst crossing pair between core clocks, within   80 ps          25.1 ps        20.3 ps
a level
worst crossing pair between core clocks, across   100 ps         16.8 ps        15.3 ps
the boundary
clock slew at TT (top sign-off)                   60 ps          37.9 ps
================================================= ============== ============== ==============

The figures are the clock check's and the top sign-off's on run T, the
layout of release 1.5 (``runs/release_1.5.rst``). The targets are judged at
SS, and the check fails on every missed insertion target and on every skew
over its limit, for every clock. On run T it passes. The tree builder
balances the clock generator's own registers, which the root drives without
a gate, against the gated branches through a chain of buffers, and the flow
takes the chain's last buffer out while they arrive later than the latest
gated register. The partitions' targets count from
the top's pin. Run L missed the top's 350 ps target with 387.5 ps for
``clk_fast`` and 387.4 ps for ``clk_fast_gated``, and the release 1.1
record (``runs/release_1.1.rst``) gives the changes segment by segment.

Resets
------

All three resets are active low, asserted asynchronously and synchronised
inside the block. Their ports are bounded to 1,777 ps up to the first
synchroniser flop and have no hold check.

================== ============================== ==================================== ==============================
reset              synchronised into              released                             holds
================== ============================== ==================================== ==============================
``rst_n``          ``clk_fast``, then one more    ``core_rst_n`` rises on the third    core logic on the three core
                   register                       ``clk_fast`` edge after ``rst_n``    clocks, both sides of every
                                                  rises, and every domain leaves       link FIFO, the configuration
                                                  reset on the next edge, a            and the counters
                                                  ``clk_div4`` edge
``lnk_rst_n{k}``   ``lnk_clk{k}`` (FIFO write     read side once two ``clk_div2``      link k's FIFO and stamp
                   side), ``clk_div2`` (read      edges have passed and it has seen    checker, other links go on
                   side and stamp checker)        the write pointer cleared, write
                                                  side after it, first word taken on
                                                  the fifth or sixth ``lnk_clk{k}``
                                                  edge after it rises
``presetn``        ``pclk``                       two ``pclk`` edges after it rises    the APB slave, core state is
                                                                                       kept
================== ============================== ==================================== ==============================

Each reset can be asserted alone, and the logic of the other two goes on.
A reset is released only by edges of its clocks, so ``clk_fast`` must run
for ``rst_n`` and ``lnk_clk{k}`` for link k. After the core reset the block
keeps its own order. Every core domain leaves reset on the same
``clk_div4`` edge, each link's FIFO read side two ``clk_div2`` edges later
once it has seen its write pointer cleared, the write side after the read
side (the first word taken is the one on the fifth ``lnk_clk{k}`` edge
after the partition's ``clk_fast`` copy of ``core_rst_n`` rises), and the
APB side serves accesses from four ``pclk`` edges after ``core_rst_n``
rises. A link whose clock is stopped therefore takes no word. The points
that matter to the chip are these:

* During the core reset ``arr_clk`` runs at the ``clk_fast`` rate,
  ``arr_ready`` and ``arr_phase`` are 0 and the array credits are ignored.
  ``arr_ready`` rises on the first ``clk_div4`` edge after the core leaves
  reset.
* APB accesses end with PSLVERR, without effect, from the third ``pclk``
  edge after ``core_rst_n`` falls until the APB side serves again. An
  access whose acknowledge reached the APB side before the reset ends with
  its answer.
* After a scan shift every register but the clock generator's three is
  undefined, so functional operation starts with every reset (``rst_n``,
  ``presetn`` and each ``lnk_rst_n{k}``).

The register writes that start a run are given in the Sainfoin-HD
interface description, section Run control.

Modes
-----

================ =========== ========= ============================================ ======================
mode             test_mode   scan_en   clocks                                       constraints
================ =========== ========= ============================================ ======================
functional       0           0         ``clk_fast`` 1.125 GHz, link clocks          ``sainfoin_hd.func.sdc``
                                       312.5 MHz, ``pclk`` 100 MHz
shift            1           1         every clock port at 100 MHz, all three       ``sainfoin_hd.shift.sdc``
                                       gates open
capture          1           0         gates driven by the phase counter, as in     none
                                       the functional mode
================ =========== ========= ============================================ ======================

The gates' test enable is ``test_mode`` and ``scan_en`` together, so it is
1 only while shifting. Note that ``scan_en`` at 1 holds the phase counter
even with ``test_mode`` at 0, and the divided clocks and ``arr_clk`` then
run at the ``clk_fast`` rate. The chip must therefore drive both inputs to
0 in the functional mode, and never leave them floating. Both modes share
the port budgets below. In the shift mode every clock is a 10,000 ps clock
with 300 ps of setup uncertainty, and each gate output carries a copy of
its root divided by 1.

Port budgets
------------

A budget is the time that the chip takes outside a pin, given as an input
or output delay against the port's clock. It counts from the mean arrival
of that clock at the block's own registers (midway between early and late
arrival), not from the clock's edge at its port. Once the tree is built,
the SDC takes as reference the register whose arrival lies nearest that
mean. Before the tree it counts from the ideal edge. The array link is the
exception. Its budgets count from the edge of ``arr_clk`` at its pin,
because the array samples the outputs and launches its credits on that
clock. The block gets the rest of the period, less the clock's setup
uncertainty. Minimum delays are 0 on every port, so an input may change
right at its reference edge and an output changes no earlier than it.

=========================================== ================== ========== ================ ================
ports                                       clock              period     input max / min  output max / min
                                                               (ps)       (ps)             (ps)
=========================================== ================== ========== ================ ================
``rx{k}_valid``, ``rx{k}_data``             lnk_clk{k}         3,200      1,400 / 0
``arr{j}_valid``, ``_eoe``, ``_data``,      arr_clk at its pin 3,555.6                     1,800 / 0
``arr_phase``, ``arr_ready``
``arr{j}_credit``                           arr_clk at its pin 3,555.6    1,800 / 0
``apb_paddr``, ``psel``, ``penable``,       pclk               10,000     4,000 / 0
``pwrite``, ``pwdata``
``apb_prdata``, ``pready``, ``pslverr``     pclk               10,000                      4,000 / 0
``rst_n``, ``presetn``, ``lnk_rst_n{k}``    none                          1,777 max, no
                                                                          hold
``scan_in``, ``scan_out``, functional       none                          1,777 max, no    1,777 max, no
                                                                          hold             hold
``scan_in``, ``scan_out``, shift            chain clock        10,000     2,000            2,000
``test_mode``, ``scan_en``                  none                          constant by mode
=========================================== ================== ========== ================ ================

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
4 fF. On-chip variation is a derate of 0.95 and 1.05 on cells and nets,
and 0.90 and 1.10 on the SRAMs, which have a typical view only. Sign-off
holds the block to the same budgets in both modes. In the shift mode the
tester takes a fifth of the 10 ns period on each side, against the clock
of the port's chain.

In run O the array outputs keep at least +15.8 ps of hold at FF in the
top's sign-off (``arr4_data[93]``), and the layout's final report gives
the array link +1,302.5 ps of setup.

The partition's budgets come from the top floorplan, where each partition
pin meets top logic or an SRAM within a short distance. They are the top's
share outside the partition pin, counted from the mean arrival as above:

================================================ ============ ===============================
partition ports                                  clock        budget outside the pin (ps)
================================================ ============ ===============================
``rx{i}_*`` (in)                                 lnk_clk{i}   1,500, the top's 1,400 and 100
                                                              of boundary skew
``lut{i}_req``, ``lut{i}_addr`` (out)            clk_div2     600
``lut{i}_rdata`` (in)                            clk_div2     400
``net{h}_valid``, ``_kind``, ``_mask``,          clk_fast     500
``_data`` (out)
``net{h}_credit`` (in)                           clk_fast     250
``cfg_addr``, ``cfg_wr``, ``cfg_rd``,            clk_div4     1,200
``cfg_wdata`` (in), ``cfg_rdata`` (out)
``cfg_run``, ``cfg_start_stamp``,                clk_div4     400
``cfg_link_en`` (in)
``rst_n`` (in)                                   clk_fast     400
``lnk_rst_n{i}`` (in)                            none         1,777 max, no hold
================================================ ============ ===============================

Array link
----------

Each output j has a 128-bit data bus, ``arr{j}_data``, carrying two 64-bit
slots, with a valid bit and an end-of-event bit per slot, and takes a
credit line back. A beat goes out at most once per ``clk_div4`` cycle and
carries one or two slots. Slot 0 (bits 63:0) is the older one, and
``arr{j}_valid`` is 01 or 11 in a beat and never 10. The outputs change
just after a rising edge of ``arr_clk``, and the array samples them on the
next rising edge.

Credits are counted per output in an 8-bit counter. It is 0 after the core
reset, rises by one on every ``clk_div4`` edge at which ``arr{j}_credit`` is
1, and falls by one for each beat, and a beat is launched only while it is
above 0. The array returns one credit per free entry once it sees
``arr_ready`` at 1, and takes its credits as lost when ``arr_ready`` falls.
It must never have more than 255 credits outstanding. The counter holds at
255 and drops a credit that arrives there on an edge without a beat, so an
array that returns too many, for example through a glitch on the credit
line, loses the surplus and the output goes on sending. The array then gets
at most 255 beats before it must return credits again. ``arr_phase`` rises
with ``arr_ready`` and toggles on every ``clk_div4`` edge after it. The slot
formats, beat rules and reset behaviour are in the Sainfoin-HD interface
description, section Array link.

APB
---

The register engine is reached over APB on ``pclk`` (100 MHz) with a 16-bit
byte address and 32-bit data, and every register is 32 bits wide. The APB
slave passes each access to the engine on ``clk_div4`` over a four-phase
handshake, so every access has wait states (7 or 8 ``pclk`` cycles in
simulation, setup phase included, and up to 9 back to back). The register map is in the Sainfoin-HD
interface description, section Register map, and the PSLVERR cases and the
access timing are in its section APB access.

Scan
----

The flops are replaced by scan flops after the floorplan and stitched by
location after the first global placement, so the scan ports are wired in
the layout and not in the RTL. The block has 58 chains, chain c running from
``scan_in[c]`` to ``scan_out[c]``. A chain holds at most 1,000 flops and
never mixes clock groups. The lengths are those of run O, the same as
run L's.

================================ ================================= ============== ==============
chains                           clock group                       level          flops, run O
================================ ================================= ============== ==============
10p and 10p+1                    ``lnk_clk{2p}``                   partition p    663 and 664
10p+2 and 10p+3                  ``lnk_clk{2p+1}``                 partition p    663 and 664
10p+4 to 10p+9                   clk_fast, clk_div2, clk_div4      partition p    528 or 529
40 to 56                         clk_fast, clk_div2, clk_div4      top            902 or 903
57                               ``pclk``                          top            90
================================ ================================= ============== ==============

The clock generator's phase counter, its ``fast_enable`` register and the
core reset register stay off the chains, so that no shift pattern can close
a clock gate, and so do the reset synchronisers' asynchronous flops. No
chain ends on the first stage of a synchroniser. The scan flops of the kit
have an inverted output only, so the polarity and order of each chain must
be taken from the hand-off's scan table, which gives every register's
position and whether the chain inverts. Shifting needs ``test_mode`` and
``scan_en`` at 1 and every clock port at 100 MHz. The chains hold 38,731
flops in all, so a full load takes 903 shift cycles. The scan shift check
passed on run L's partition (10 chains) and top (58 chains) and was not
run again on run O, whose chains have the same lengths.

Spare cells
-----------

Both levels carry groups of spare gates, so that a late logic fix can be
made in the metal layers alone. Every spare instance is named
``spare_<group>_<cell>`` and each group's tie net ``spare_<group>_low``, so
``spare_*`` finds them all. A group holds a ``TIELOx1`` that drives every
input of the group low, three ``INVx2``, a ``NAND2x1``, a ``NOR2x1``, an
``AO22x1`` (the 2:1 mux, since the kit has none) and a ``BUFx2``, all RVT,
with their outputs open and dont_touch set. The groups hold no flop,
because a flop with its clock tied is an unclocked register pin to the
timing checks, so a fix that needs a register cannot be made with spares.

=========== ================ ============== ==========
level       groups, run O    cells          reach (um)
=========== ================ ============== ==========
partition   9 in each copy   72 in each     18.1
top         54               432            21.2
=========== ================ ============== ==========

Reach is the farthest that any row point lies from a group, as the
placement stage logged it before legal placement.

The hand-off lists every spare with its group, cell, instance, master and
place (x, y in um) in ``LEVEL.spares.csv`` (``sainfoin_hd.spares.csv`` and
``sfh_ingress.spares.csv``). Once a metal-only change has used a spare, its
row also names the net that the spare's output drives (``used_by``), which
stays empty while the spare is free. The partition's spares lie inside its
macro, so a fix that uses them changes the partition's GDS and views as
well.

Power and IR drop
-----------------

The static IR drop allowed is 3% per rail, shared as 1% in the partition
and 2% at the top, since the drops add. Sign-off computes the drop at the
power of its workload run (every link at full load, 1.8 outputs per hit) at
TT. The SRAMs' powers are not measured but assumed, and the partitions are
counted at the power of their own sign-off. The sign-off settings name no
feed points, so each supply net was fed over all of its M7 straps, along
their whole length, and the partition over its M5 supply pins. The top's
worst drop lies on the reorder SRAMs, whose power is the assumed one.

============================================ ========================== ======
item                                         value                      run
============================================ ========================== ======
static IR drop, top (limit 2%)               0.73% (5.14 mV)            T
static IR drop, partition (limit 1%)         0.24% (1.70 mV)            T
power on the workload at TT, top             75.126 mW                  T
power on the workload at TT, one partition   3.136 mW                   T
lookup SRAM ``fakeram_256x64``, assumed      1.5 mW each, eight         setting
reorder SRAM ``fakeregfile_128x64``, assumed 2.5 mW each, eight         setting
============================================ ========================== ======

Timing at sign-off
------------------

Sign-off times the top with each partition replaced by its timing view, and
the partition alone against its budgets, both on sign-off's own
parasitics. Worst slacks of run T:

====== ====== ============== ============== ============== ==============
mode   corner top setup      top hold       partition      partition
                                            setup          hold
====== ====== ============== ============== ============== ==============
func   SS     +25.8 ps       +33.0 ps       +25.1 ps       +32.8 ps
func   TT     +277.4 ps      +23.5 ps       +137.0 ps      +27.0 ps
func   FF     +411.2 ps      +14.2 ps       +195.5 ps      +14.9 ps
shift  SS     +1,476.7 ps    +33.0 ps       +735.8 ps      +42.5 ps
shift  TT     +1,569.0 ps    +23.5 ps       +1,091.1 ps    +27.0 ps
shift  FF     +1,616.9 ps    +14.2 ps       +1,281.8 ps    +14.9 ps
====== ====== ============== ============== ============== ==============

The top's worst setup path runs from partition 1's network output into
the horizon register of a stage-2 switch
(``g_stage2[0].g_half[1].u_switch``), and its worst hold path at FF runs
from the port ``rx6_data[45]`` into partition 3's link FIFO. The partition's
worst setup path is its core reset (``rst_n`` to ``rst_div4_n``), and its
worst hold path at FF runs between two words of link 0's FIFO. Run O's top
had +42.8 ps of setup at SS and +12.2 ps of hold at FF, and its partition
+86.8 ps and +9.9 ps.

Hold at the boundary
--------------------

Every port has a minimum delay of 0 against its reference edge, and every
clock has 8 ps of hold uncertainty. Inside the block the partition keeps
40 ps more for the top on every path between two of its core clocks, 48 ps
in all, because those clocks reach it through three separate gated branches
of the top's tree. Hold repair after the tree aims at 12 ps of margin at
both levels.

The flat check times both levels together on their own wires, and also
reports the paths through a partition pin on their own. Hold slack at FF:

========================================================= ============ ==========
boundary and how it is timed                              hold slack   run
========================================================= ============ ==========
block ports and all top paths (top sign-off)              +14.2 ps     T
paths through a partition pin (flat, func and shift)      +45.7 ps     T
all paths of the block (flat, func and shift)             +14.2 ps     T
inside the partition (partition sign-off)                 +14.9 ps     T
========================================================= ============ ==========

The worst of the whole block in the top's sign-off is the link input
``rx6_data[45]`` (see Timing at sign-off). The flat check times the
partitions from their own netlists and wires, and there the worst hold on
``lnk_clk6`` is +14.9 ps and that of the whole block +14.2 ps, on
``clk_fast_gated``.

Open items
----------

Every check of the sign-off passes at both levels of run T, with the
partition bench beside the chip bench, and both levels give SIGNOFF PASS.
At a release only the chip bench counts, and it catches 25 of 30 of the
partition's draw over all modules, against 26. The figures are recorded in
``runs/signoff.csv`` (``runs/release_1.5.rst``). The clock insertion and skew targets are met on
run T for every clock (see Clock tree). These items are open:

=============================== ============================================ ============================================
item                            state                                        reason
=============================== ============================================ ============================================
partition mutants, release      25 of 30 caught by the chip bench alone,     a release counts no bench but the chip
                                26 of 30 with the partition bench            bench, which cannot see the partition's
                                                                             network outputs
unknown test inputs             ``arr_clk`` is unknown after reset when      the gates' test enable is then unknown.
                                ``test_mode`` and ``scan_en`` are unknown    With both at 0 no control output is unknown
shift mode in OpenSTA           the partition's 3,428 gated registers are    OpenSTA disables the bank gates' rising
                                unconstrained in its shift mode              ``CLK`` to ``GCLK`` arc when ``SE`` is held
                                                                             at 1; the sign-off times them
=============================== ============================================ ============================================

Since run K the skew run passes with the next lap, and in run T's
sign-offs the gate-level runs and coverage ran again at both levels and
pass. At the top 99.8% of lines and 99.0% of branches are covered and 30 of
30 mutants caught, and in the partition, with both benches, 100%, 99.1%
and 26 of 30. The M4
spacing markers at the SRAMs' pin edges went when the
SRAMs were streamed as empty cells, and run T's top has no judged DRC
marker and passes LVS. The top's cell count is no longer an item, because
its planned size follows synthesis (specification, Sizes). The array link is timed against
``arr_clk`` at its pin.

Links up to 6 stamps apart lose no copy in the chip bench's skew run, at
the traffic of the specification's workload. At the full rate the network
can deliver, a probe of one reorder buffer alone lost up to 21 copies in 8
of 30 seeds with links 6 stamps apart, so the chip should keep its links
closer than that when they run near full load.

The block's files do not yet cover these points, which the chip will need:

* the static drop with the chip's own feed points instead of every M7 strap,
* constraints for a capture cycle (``test_mode`` 1, ``scan_en`` 0),
* a LEF and timing views of the top.

Closure after the second pass
=============================

Both sign-offs of run K (``second_full_pass.rst``) were OPEN. The open
items fell in four classes: the skew run of the testbench and the checks
that wait for it, M4 spacing at the SRAMs' pin edges in the top's DRC, the
clock insertion delay at the top, and the array link, which was timed
against the wrong clock. Run L builds both levels from the RTL with the
fixes below, at commit ``159ccb0`` and later commits that changed no
layout input.

Cause and fix
-------------

Skew run. Links 6 stamps apart lost 14 to 34 copies per output as early,
and the specification says the window absorbs about six stamps of skew.
The window D to D+7 moved only when D had drained. At H = 5 a stamp with
many copies drains for longer than a stamp period, so the leading links'
copies of D+8 arrived while D's slot was still being read, and were
dropped. The reorder buffer now takes D's slot for D+8 as soon as D
closes, and writes those copies into entries that the drain has already
read, one lap behind it (specification, Reorder buffer, Next lap). Only a
copy that would overtake the drain is dropped as early. The one-cycle
early drop at slot freeing went with it. This is the one RTL change after
the freeze (commits ``32a6124`` and ``1167102``). The specification, the
reference model and the Murphi reorder-pipeline model were updated with it
(783,531 states, no error), and the unit bench has runs for a write that
catches up with the drain, RUN cleared during a drain, a stall during a
drain and 7 stamps of skew. All twelve chip-bench runs now pass on the RTL
(10 s together), and with them the sign-off's gate-level runs, coverage
and mutants at both levels.

A probe on scratch copies of the reorder buffer's unit bench, with copies
arriving at the full rate the network can deliver rather than at the
chip bench's H = 5, still lost copies: links 6 stamps apart lost up to 21
copies in 8 of 30 seeds, and 7 apart lost 28 to 72. The chip bench's
``test=skew`` passes as written, with none lost at 6 stamps. The window
absorbs six stamps of skew at the traffic of the specification's workload,
not at every rate the network allows. The probe is not part of any bench.

M4 spacing at the SRAMs. The GDS merge drew the SRAMs' LEF pins and supply
stripes into their empty cells, and the DRC deck then saw the SRAMs' own
pins 24 nm apart (378 markers on run K). Those shapes had been added for
shapes missing from the top's GDS, whose real cause was the via-cell name
collision (``top_closure.rst``). Both SRAM cells are now streamed empty
(commit ``1992e2a``), and the sign-off takes them as black boxes drawn as
their LEF pins. On run K's top this gave LVS PASS with a note naming both
SRAMs, and no M4.S.2 marker.

Array link. The array outputs and credit inputs were timed against the mean
arrival of ``clk_div4``. They are now timed against ``arr_clk``, the
generated clock on its own port, with the same 1.8 ns budgets (commit
``f0235d6``), so the skew between ``arr_clk`` and the data ports is timed.
On run K that gave +1,363.6 ps of setup and +50.9 ps of hold at SS, and
+13.8 ps of hold at FF.

Clock insertion. The clock check printed the insertion delays and never
failed on them. It now fails on each miss of the specification's targets
(commit ``b0cc81e``), and its self-test has a case with late trees. Run K
missed the 350 ps target at the top's registers: 427.8 ps for
``clk_fast`` and 418.1 ps for ``clk_fast_gated`` at SS.

The top's tree was the stock tree with no plan. We tried three changes,
judged at SS on the placed tree (a session with only the slow corner
loaded, wires estimated) and then on the routed layout:

1. The plan. ``clk_fast`` enters at the west edge at the height of the
   horizontal channel, the clock generator stands in a region at the head
   of the middle partition gap, from where its three gated trees spread
   east and west, and the tree uses SLVT buffers (a few hundred cells).
2. A trunk. A BUFx24 at the port drives one wire to a second BUFx24 beside
   the gates. Both are held as placed, since otherwise the tree builder
   strings its own small buffers along the channel (four stages and 150 ps
   to the gates). The wire was given a rule of twice the width and spacing
   on M5 to M7, but the routed layout does not have it. Run L's route log
   says that the router wrote about 210 um of the rule's wire as taper, at
   the least width and without the rule's spacing (the router's notes, quoted
   in ``tools/README.rst``),
   because the layers' tables of widths lack the doubled width, and run L's
   ``final.def`` has the net ``clock_trunk36602`` in TAPER segments only,
   jogging between M5, M6 and M7. The placed tree was judged with a wire
   that the layout does not have. Release 1.1 keeps the trunk on M6 and M7
   with a rule of spacing alone (``release_1.1.rst``).
3. Larger leaf clusters. A leaf slew of 55 ps at SS (the sign-off allows
   60 ps at TT), runs of 120 um between buffers and clusters up to 60 um
   across took one stage off the far branches.

========================================= ============= =============== ===========
placed tree, SS, greatest arrival          ``clk_fast``  ``clk_fast_``   divided
at the top's registers (ps)                              ``gated``       clocks
========================================= ============= =============== ===========
1                                          382.5         403.5           404.9
1 with a leaf slew of 55 ps                384.2         392.7           396.2
1 and 3                                    361.5         384.8           381.5
1, 2 and 3                                 362.5         371.9           371.3
1, 2 and 3, in the flow (two corners)      398.1         393.0           395.9
========================================= ============= =============== ===========

The routed layout of run L gives, at SS on its own extraction (``make
check-clocks`` on the layout), 387.1 ps for ``clk_fast``, 386.3 ps for
``clk_fast_gated`` and 373.9 ps for ``clk_div2``, 40 ps less than run K and
still 36 ps over the target. The table's last row shows that the flow's
tree, built with both corners loaded, came 20 ps later than the same tree
built with the slow corner alone.

What limits it is the longest way the clock travels. The gated branch to
the far partitions runs from the west port to the gates at the die's centre
line (176 ps: the tree's root buffer, the trunk, a leaf buffer and the
gate), then out to the partition's clock pin at the far end (70 to 90 ps),
and through the partition's own tree (96 to 110 ps at SS in its timing
view). The tree balances the top's registers against the partitions' to
within its 50 ps skew bound, and delays the six ``clk_fast`` registers of
the clock generator through a chain of ten BUFx4 to the same arrival, so
that the crossing pairs stay within 80 ps. A tree whose gated branches
were built alone (``-clk_nets`` on the gates' outputs) reached 361 ps, but
left the ``clk_fast`` registers 250 ps ahead of the gated ones, and was not
kept. Meeting 350 ps needs either a faster partition tree or a clock that
reaches the far partitions without the detour through the centre line.
The item stays open on the pending list.

Run L
-----

Run L was built in the working checkout with ``make ROUTED=1`` at eight
threads: the partition from synthesis to GDS, then the top. The partition's
layout came out identical to run K's (views and GDS), since nothing it
reads changed. Its sign-off (no ``--record``) failed on mutants alone, and
the top's (``--record``, at ``d464984``) failed on two rows: the sign-off
settings gave ``arr_clk`` no uncertainty, and the partition's verdict.

======================================== ================== ==================
figure                                   run K              run L
======================================== ================== ==================
top setup, SS func (sign-off)            +40.4 ps           +24.8 ps
top hold, FF (sign-off)                  +7.1 ps            +12.2 ps
partition setup / hold (sign-off)        +76.8 / +10.5 ps   +76.8 / +10.5 ps
top DRC (sign-off)                       378 markers        0
top LVS (sign-off)                       pass               pass
top gate-level runs, coverage, mutants   waited for skew    pass
partition mutants                        waited for skew    24 of 30 (bar 26)
flat setup, SS func                      +40.4 ps           +28.1 ps
flat hold, FF                            +9.0 ps            +12.9 ps
insertion, top ``clk_fast``, SS          427.8 ps           387.5 ps
worst crossing pair, SS / FF             29.0 ps / --       35.9 / 24.4 ps
top cells (synthesis)                    65,046             64,272
======================================== ================== ==================

The flat figures and the clock figures are those of ``make check-flat-timing``
and ``make check-clocks`` on the sign-off's extraction of both levels.

Two fixes followed. The sign-off settings now hold ``arr_clk`` to the
period and uncertainty of ``clk_div4``, which it forwards, and an early
sign-off of the top's constraints passed with them (``sdc``, 29 of 29).
The chip bench got checks for the mutants that both sign-offs left alive
(commits ``fe6061a`` and ``c6749d0``). Of the top's ten survivors, seven
now fail a run. Of the partition's twelve, four do, which takes its draw of
all modules to 26 of 30, the bar, and its control draw to 16 of 20. These
stay alive, since no port shows them in a run of this length:

========= ===================================================================
draw      mutant and why no run sees it
========= ===================================================================
top 20    bit 23 of the OVERFLOW counter's Gray copy, set only after 2^23
          overflows
top 95    entry 3 of a stage-3 input buffer, which fills only after four
          cycles without a retirement, and stage 3 retires at least every
          other cycle
top 97    the reset of a counter's ``byte_full``, which the core reset's
          three ``clk_fast`` edges clear anyway (equivalent)
part. 0   a stage-1 watermark sent one ``clk_fast`` cycle later when the
          new mark differs from the last in bit 1 alone
part. 20  a stage-1 horizon cleared late, which stage 2 and the reorder
          buffers already hold
part. 8   MALFORMED bit 16, after 65,536 malformed words
part. 28  the top byte of STAMP_ERRORS, after 2^24 events
part. 95  DISCARDED bit 15, which reads true at every ``clk_div4`` edge
part. 91  the link reset reaching the FIFO's write side a few ns late
part. 92  the reset of the FIFO memory, whose slots are always written
          before they are read
part. 100 a word loaded on the exact edge where RUN rises, which looks like
          RUN one word later
========= ===================================================================

A flood of 65,600 words per link at the end of the tables run catches
part. 8 and 95, but takes that run from 32 to 244 us of simulated time, and
the gate-level runs repeat it on both netlists, so it was left out.

The clock gates were placed in their region but left it in the tree stage,
where regions no longer hold. The tree builder also sized them apart: the
``clk_fast`` gate is an ICGx4 and the divided ones ICGx3. The crossing pairs
are the measure of their match, and the worst is 35.9 ps at SS.

Worst paths
-----------

Top, setup at SS in ``func`` (sign-off of run L), out of partition 1 into
a stage-2 switch::

   Startpoint: u_part1 (rising edge-triggered flip-flop clocked by clk_fast_gated)
   Endpoint: g_stage2[0].g_half[0].u_switch/input_horizon[13]$_DFFE_PP_
   0.1404 ^ clock_trunk_gates37115/Y (BUFx24_ASAP7_75t_SL)
   0.1886 ^ u_clkgen.u_gate_fast.u_icg/GCLK (ICGx4_ASAP7_75t_L)
   0.2779 ^ u_part1/clk_fast (sfh_ingress)
   0.5385 v u_part1/net0_data[14] (sfh_ingress)
   1.1834   data arrival time
   1.2082   data required time
   0.0248   slack (MET)

Top, hold at FF: ``rx6_data[39]`` into partition 3, +12.2 ps. Partition,
setup at SS: ``rst_n`` to ``rst_div4_n``, +76.8 ps. Partition, hold at FF:
``cfg_wdata[5]`` to ``u_link_regs.bin_config[25]``, +10.5 ps.

The release run from a clean checkout is recorded in ``release_1.0.rst``.

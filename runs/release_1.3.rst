Release 1.3
===========

Release 1.3 is a respin of both levels from new RTL, for power. Each link
FIFO word and pair buffer entry of the partition is clocked through a gate
of its own in place of a hold multiplexer, and the clocks of the lookup and
reorder SRAMs are gated by their enables (specification, section Clocking).
Function at the ports is release 1.2's, cycle for cycle: the locked chip
bench passes on the RTL and on both netlists of each level, and each
netlist is equivalent to the RTL. ``runs/power_1.3.rst`` gives the power
by group, unit and class at both levels and what each lever saved.

Release run
-----------

Release 1.3 is commit ``775419d``. A fresh clone of it, with ``build`` a
link to an empty folder, was built and signed off by these two commands
alone, with the sign-off's lock check run::

   make signoff RELEASE=1
   make handoff

The run started at 18:08:41 UTC on 2026-12-22 on this machine (15 cores),
``make signoff`` ended at 19:45:13, 1 hour and 37 minutes later, and
``make handoff`` at 19:46:43. The steps, from the times of the files they
wrote:

================================================ ============ =========
step                                             ended (UTC)  minutes
================================================ ============ =========
partition synthesis                              18:08:45     0.1
partition layout to GDS, on eight threads        18:10:06     1.4
partition views, one session per corner          18:10:37     0.5
partition sign-off                               18:22:51     12.2
top synthesis                                    18:23:14     0.4
top layout to GDS, on eight threads              18:31:34     8.3
top sign-off                                     19:33:24     61.8
floorplan checks and ``make checks``             19:45:13     11.8
``make handoff``                                 19:46:43     1.5
================================================ ============ =========

The verdicts as printed::

   SIGNOFF PASS sfh_ingress: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sainfoin_hd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both took the release bars. The lock check passed at both levels (3 of 3
items), and the record check compared 19 of 19 figures at each level with
``runs/signoff.csv`` (run R's working sign-off) within tolerance; the top's
levels check passed on the partition's report. The layouts are run R's:
the final DEF of each level has the same checksum as the working run's
(``fa8a2a16`` partition, ``0ae6d8bd`` top).

``make signoff`` then ended non-zero (``checks failed: check-fourstate
check-clocks``). The project's checks as the run printed them:

=================================== ===========================================
check                               release run
=================================== ===========================================
floorplan, both levels              PASS (64.5% of the partition's core, 54.5%
                                    of the top's free area, channels 9.62 to
                                    9.96 um)
latency, FIFO to reorder write      copy A 17, copy B 18 cycles (budget 19)
four-state reset                    FAIL with the test inputs unknown, ``arr_clk
                                    unknown after reset`` (pending)
SLVT share                          0.4% (partition), 2.6% (top), 1.6% (top
                                    with blocks)
scan shift                          10 chains (partition) and 58 (top) pass
flat timing                         setup +47.4 ps (SS func), hold +13.3 ps
                                    (FF); across the boundary +47.4 and +43.4
clock trees                         FAIL: ``clk_fast_gated insertion at the
                                    top's registers 351.2 ps (greatest, SS)
                                    over the 350 ps target`` (pending); skew
                                    and crossing pairs pass, boundary skew
                                    33.8 ps, worst pair 31.4 ps (SS), 15.1 ps
                                    (FF)
=================================== ===========================================

``make handoff`` wrote 27 files and ended non-zero, since its check failed
on the partition's shift mode::

   sfh_ingress shift: 0 bounded by set_max_delay, 0 clock output port, 0 set_max_delay without a hold bound, 3428 unbounded
   FAIL sfh_ingress shift: 3428 unconstrained endpoints
   hand-off check FAILED in 60 s

These are the 3,428 gated registers of the partition: with ``test_mode``
and ``scan_en`` held at 1 in shift, OpenSTA passes no clock edge through a
bank gate, as ``doc/design_review.rst`` (G1) found. The sign-off times
them, and its constrained check found no unconstrained endpoint in shift
mode at either level, but an integrator who reads the partition's shift
constraints in OpenSTA gets them untimed. Every other part of the hand-off
check passed: the files, the sign-off reports (both PASS, 16 sources equal
to the sign-off's inputs), the layout views (die 79.92 x 68.04 and 369.36 x
145.80 um), and the top's modes. The spare tables list 72 cells in 9 groups
for the partition and 392 in 49 groups for the top, none used.

Power
-----

Power on the workload at TT, from the sign-off's power check (``--only
power`` on release 1.2's rebuild, the release run for 1.3), in mW:

=========================== =========== =========== ==========
level and group             release 1.2 release 1.3 change
=========================== =========== =========== ==========
top, total                  128.087     75.898      -40.7%
top's own instances         75.275      30.836      -44.439
of which SRAMs (Liberty)    50.622      5.846       -44.776
of which clock group        7.236       7.554       +0.318
of which sequential         16.203      16.188      -0.015
four partitions             20.812      13.062      -7.750
SRAMs, assumed figures      32.000      32.000      0
partition, total            5.203       3.265       -37.2%
partition, clock group      1.551       1.093       -0.458
partition, sequential       3.528       2.060       -1.468
=========================== =========== =========== ==========

Both goals are met: 75.9 mW against 112.5 at the top and 3.27 against
4.55 in the partition. The levers, largest first, were the SRAM clock
gates (-44.8 mW of Liberty figure at the top), the link FIFO words (-0.84
mW a partition) and the pair buffer entries (-0.62 mW a partition), with
the partition's tree 0.47 mW lighter. Release 1.2's top figure is its
record's; its rebuild's power check read 107.275 mW, because it counted
the partitions only with a whole partition run, and the rebuild had only
``--only power`` there (``runs/power_1.3.rst``).

Targets
-------

Every target of the specification, at release 1.2 (its release run and
run P) and at release 1.3 (the release run):

=================================== ======================= ======================= =======================
target                              specification           release 1.2             release 1.3
=================================== ======================= ======================= =======================
setup, SS, both modes               >= 0                    +86.8 / +42.9 ps        +28.1 / +43.5 ps
(partition / top)
hold, FF, both modes                >= 0                    +9.9 / +12.2 ps         +14.7 / +13.3 ps
port budgets and skew at ports      sign-off ``clocks``     pass                    pass
clock insertion, top registers,     350 ps (fast), 420 ps   324.1, 332.9, 337.3 ps  343.3, 351.2, 345.3 ps
SS (fast, gated, divided)           (divided)                                       (gated missed)
clock insertion, partitions, SS     595 ps, 714 ps          329.7, 333.2 ps         330.4, 334.9 ps
skew, boundary skew                 80 ps, 100 ps           31.1 ps                 33.8 ps
crossing pairs, SS / FF             80 or 100 ps            26.2 / 22.6 ps          31.4 / 15.1 ps
latency, FIFO to reorder write      at most 19 cycles       17, 18                  17, 18
throughput (load, outputs/hit,      100%, 1.8, 100%         100%, 1.8, 100%         100%, 1.8, 100%
delivered)
die area (partition / top)          6,172 / 56,650 um2      6,171.4 / 56,645.0      5,437.8 / 53,852.7
utilization, routed                 62% / 56% (+-3)         64.1% / 54.1%           64.5% / 54.5%
top channels                        at most 10 um           9.88 to 9.96 um         9.88 to 9.96 um
routing layers                      M5 / M7                 M5 / M7                 M5 / M7
SLVT share (partition / top)        at most 35%             0.5% / 2.4%             0.4% / 2.6%
static IR drop (partition / top)    2%                      0.22% / 0.86%           0.21% / 0.83%
DRC, LVS                            clean                   clean                   clean
scan shift, every chain             passes                  10 and 58 chains        10 and 58 chains
RTL coverage, lines and branches    90%                     99.5, 99.0 / 99.2, 98.1 99.5, 99.0 / 99.2, 98.1
mutants, all / control (partition)  26 of 30, 14 of 20      26, 16                  26, 16
mutants, all / control (top)        26 of 30, 14 of 20      29, 18                  28, 17
flat timing, setup / hold           >= 0                    +42.9 / +12.2 ps        +47.4 / +13.3 ps
power (top / partition)             goals 112.5 / 4.55 mW   128.1 / 5.20 mW         75.9 / 3.27 mW
=================================== ======================= ======================= =======================

The top's mutant draw catches one fewer in each set than release 1.2's.
The draw is taken afresh from the new netlist, and its survivors are
listed below with the reason no run of the locked bench sees them.

Mutants
-------

The sign-off draws its mutants afresh from each netlist, so release 1.3's
draw is not release 1.2's. Thirteen survive across both levels, and each
was traced to its cell in the sign-off's mutant netlists, then run again
through all twelve runs of the chip bench with seed 2, which none failed:

========= ===================================================================
draw      mutant and why no run sees it
========= ===================================================================
part. 0   bit 1 of the oldest mark in the due test of stage-1 output 1, so a
          watermark whose mark differs from the last one sent in bit 1 alone
          leaves one ``clk_fast`` cycle later. The bench checks what arrives,
          not in which cycle, and ``a_due`` would fire but the mutants are
          built without assertions
part. 8   bit 16 of link 0's MALFORMED held at 0, which shows only after
          65,536 malformed words
part. 21  the horizon of stage-1 input 1 taken as covered whatever the
          switch watermark, so it is cleared once one watermark has carried
          it on both outputs. The stage-2 switches and the reorder buffers
          keep it until their own watermark reaches it
part. 23  word 19 of link 1's FIFO misses its load of zeros in reset, and a
          word is only read after it has been written
part. 91  lane 0's FIFO write side enters a link reset only through the read
          side's ready flag, up to one ``clk_div2`` and two ``lnk_clk``
          cycles late. Words taken in that gap are lost with the pointer
          reset, and the ready flag times the release in both designs
part. 93  word 15 of link 0's FIFO, as part. 23
part. 95  bit 15 of link 1's DISCARDED inverted at its flop, so it reads
          wrong after every other ``clk_div2`` edge. Every reset and clear
          ends on a ``clk_div4`` edge, so each read sees the right value
          until the count passes 32,767
part. 99  the run-start compare of link 0's stamp checker held at "not
          newer", which discards a word leaving the FIFO in the ``clk_div2``
          cycle where RUN rises instead of joining it. No run has a word
          newer than START_STAMP - 1 in the FIFO at that moment
top 20    bit 23 of the OVERFLOW Gray copy of partition 2's link 0, set only
          after 2^23 overflows
top 31    bit 0 of the read-pointer copy in the pair buffer of partition 2's
          link 0 held at 0, so the write side counts up to one entry more
          than is held and the FIFO issues later. OVERFLOW stays 0 in every
          run that checks it, and the overflow run checks only that each
          word is counted once
top 95    entry 3 of a stage-3 input buffer keeps its payload instead of
          loading, which matters only when a fourth flit arrives in a cycle
          without a shift. That needs all four stage-2 credits in the
          buffer, and stage 3 retires too often for it (the older entry's
          reason, not derived again)
top 98    byte 1 of output 3's LATE counter loses the core reset together
          with its ``byte_full``. LATE never counts in the bench, and the
          bench starts every flop at 1, so the counter-clear strobes also
          start at 1 and zero the byte on the first edges
top 106   word 6 of link 1's FIFO in partition 0, as part. 23
========= ===================================================================

Top 98 is an escape, not an equivalent mutant. Started from other random
values (``+verilator+rand+reset+2``, seed 3), the workload run fails on it
with ``output 3 LATE reads 65024, expected 0``, and the unmutated design
passes the same run. The sign-off's bench starts every flop at 1, which
hides it. The older top 97, the same reset term in another counter, was
listed as equivalent, which may not hold either. A bench run from another
start value is the test that catches it; it is not yet among the
sign-off's benches, so top 98 stays listed as a weakness. Part. 21 and top
31 are new survivors; the rest repeat older ones (part. 0, 8, 91, 92, 95
and 100, top 20 and 95), matched by description, since the older table
names no cells.

The respin
----------

The outline, pins, macro order and floorplan rules are release 1.2's, and
the die is lower because the gated partition needs less area. With the
partition's allowance for repair and the tree at 3%, as before, the outline
came to 79.92 x 65.34 um and the routed cells filled 66.6% of the core,
over the floorplan check's 65% (run R1). The 58 gates bring branches of
their own (278 tree buffers against 137), and hold repair added more, so
the allowance went to 7% (``flow/README.rst``, Partition floorplan). The
partition is now 79.92 x 68.04 um, its placed cells fill 59.8% of the core
and its routed ones 64.5%, and the top's die is 369.36 x 145.80 um (53,852.7
um2 against 56,645.0), within the locked die areas of both levels.

The partition's hold at FF ended at +10.4 ps in sign-off with the flow's
12 ps repair margin (run R2): sign-off read the worst path, from the lookup
SRAM's data input ``lut1_rdata[17]`` into the pair register, 2 ps below the
flow's own final figure of +12.4 ps. The partition now repairs hold to
15 ps, and sign-off reads +14.7 ps at FF (run R), over the 12 ps that the
flow keeps.

The top's first global route hands detailed routing 62 gcell edges over
the adjusted capacity, 69 tracks in all, against 44 edges at release 1.1.
Sixty are horizontal, and 48 lie in the 9.7 um horizontal channel above
partitions P1 and P2 (x 100 to 150 um and 190 to 220 um), where the stage-2
switches and the stage-3 switches' buffers sit and the lookup buses cross
up to their SRAMs; the nets named in them are those switches'. The
channel's height is held at 10 um by the specification and the switches'
place by the floorplan, so the overflow stays, and detailed routing clears
it with no violation. The layout before the hold change gave 92 edges (run
R2) and an earlier one 83, so the count moves with placement by some tens.

Against release 1.2, one margin is given away: the partition's setup at
SS fell from +86.8 to +28.1 ps. Its worst path is the reset input
``rst_n`` into the ``clk_div4`` reset register, one ``clk_fast`` period
after the port's input delay, through three hold buffers (245 ps) that
hold repair put on the input. With the 12 ps margin it had +42.3 ps (run
R2). The top's margins hold:

=================================== ============= =============
figure (sign-off)                   release 1.2   release 1.3
=================================== ============= =============
partition setup, SS                 +86.8 ps      +28.1 ps
partition hold, FF                  +9.9 ps       +14.7 ps
top setup, SS                       +42.9 ps      +43.5 ps
top hold, FF                        +12.2 ps      +13.3 ps
=================================== ============= =============

What release 1.3 closes and leaves open
---------------------------------------

Closed: the power goals, 75.9 mW at the top against 112.5 and 3.27 mW in
the partition against 4.55, with the function at the ports unchanged; the
partition's hold at FF above the flow's 12 ps margin (+14.7 ps); the top's
setup and hold margins of release 1.2; release 1.2's rebuild to its DEF
checksum; the cause of release 1.2's 1,035 extra cells and of its rebuild's
lower power figure.

Open:

* ``clk_fast_gated`` reaches the top's registers at up to 351.2 ps at SS,
  1.2 ps over the 350 ps target (mean 341.1 ps, against 332.9 ps at most
  at release 1.2). On the flow's extraction the fast gate's output comes at
  148.8 ps, 16 and 41 ps after the divided gates', where run O had them 14
  ps apart. Why the
  tree builder now delays the fast gate was not found. It is on the
  pending list.
* The top's first global route hands detailed routing 62 gcell edges over
  capacity (see The respin).
* The partition gave up 58.7 ps of setup margin at SS (see The respin).
* Mutant top 98 is an escape that the locked bench does not catch, and
  the bench run that does (another random start) is not yet a sign-off
  bench.
* The four-state check with ``test_mode`` and ``scan_en`` unknown, on the
  pending list as before, and the older items in the README.
* The partition's gated registers are unconstrained in shift mode in
  OpenSTA (``doc/design_review.rst``, G1). The sign-off times them, but the
  hand-off check fails on them, and the flat timing check's shift sessions
  do not see them. A fix belongs in the shift constraints or the gate's
  test enable, and is not made in this release. It is on the pending list.

Release 1.5
===========

Release 1.5 mends OVERFLOW's crossing into ``clk_div4`` and lays both levels
out again from the mended RTL (run T). Nothing else changes in the design.
The interface description also corrects three statements of release 1.4
about the array link.

Release run
-----------

Release 1.5 is commit ``927908c``, whose documents commit ``e65da4e``
follows without a change to the build. A fresh clone of it, with
``build`` a link to an empty folder, was built and signed off by these two
commands alone::

   make signoff RELEASE=1
   make handoff

The run started at 15:31:05 UTC on 2026-12-23 on this machine (15 cores),
``make signoff`` ended at 16:26:51, 56 minutes later, and ``make handoff``
at 16:27:38. The working sign-off's checks ran beside it for its first ten
minutes. It printed::

   SIGNOFF FAIL sfh_ingress (not signed off): 26 passed; failed: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL sainfoin_hd (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

With the release bars nothing may stay open, so the partition's mutant
draw (see Mutants) fails, and the top's level check with it. Every other
check passed at both levels, and the record check compared 19 of 19
figures at each level with ``runs/signoff.csv`` within tolerance. The lock
check did not run: the clone stood outside the project's folder, where the
locked files are not found, and the check says so ("there is no
../shared/lock"). The working sign-off's lock check passed at both levels
(2 of 2). The layouts are run T's: the final DEF of each level has the
same checksum as the working run's (``70fbda84`` partition, ``55010b4b``
top). ``make signoff`` then ended non-zero on the four-state check among
the project's checks, as before, and ``make handoff`` on its check of the
partition's gated registers in shift mode (pending list).

OVERFLOW
--------

Release 1.4 kept OVERFLOW on ``lnk_clk{k}`` and sent it to ``clk_div4`` as a
Gray-coded copy that walked towards the count one bit an edge. After a
clear the walk took as many edges as the old count's Gray code had bits
set, so a read right after the clear of a large count returned a value on
the way down, and the copy had no reset, so it walked from whatever state
power-up left and read as unknown for good in a four-state simulation.

OVERFLOW is now a 32-bit count on ``clk_div4``, cleared on C3 and by the core
reset like BEATS. The link side keeps only a three-bit Gray count of dropped
words, which changes in one bit an edge at most, and ``clk_div4`` adds the
steps it sees. After the core reset the link side clears the Gray count one
bit an edge, highest first, and then raises a ready flag, and ``clk_div4``
counts only once it has seen that flag fall and rise, so a stopped link clock
reads 0 after the reset and a power-up state never reaches the count. The
crossing entries name the Gray count and the ready flag, and the clear's
toggle is gone. The interface description gives the new timing (Collisions
and Resets).

Each case of the fault has a test that fails on release 1.4's module and
passes on the mended one (commit ``9e7bdcf``). The lines are those the
tests printed on release 1.4:

* unit bench ``sfh_ingress_overflow_tb`` ``clear_read``: a clear of 349,525
  or 87,381 read 34 ns after C1 returned 21,845 or 43,690, and 5,461 or
  10,922, at 16 of 16 phases (64 errors)
* ``powerup``: the copy at all ones, resets of 1 to 5 ns, and a read 55 ns
  after the reset began returned 0x0000aaaa, 0x00015555 or 0x00005555 in
  12 of 12 trials
* ``fourstate``, in the four-state simulator (``make unit-fourstate``):
  ``1 us after the reset OVERFLOW is xxxxxxxx and count_gray xxxxxxxx``,
  still unknown after one word
* ``clear``, ``reset`` and ``stopped`` check the interface as it now stands
  and fail on release 1.4 with 14, 11 and 23 errors (for example ``clear
  of 5 with the link clock stopped: OVERFLOW read 5 in 40 of 40 reads``)

``make unit-fourstate`` runs ``fourstate``, ``powerup``, ``reset`` and
``stopped`` in the four-state simulator; its self-test puts release 1.4's
module (``tests/cases/overflow_release_1.4.sv``) in place of the RTL and
must see ``fourstate`` and ``powerup`` fail. Both run in CI. Two weaknesses
stay. No run reaches the count's saturation at 2^32 words, which is the
module's one uncovered branch, and a ready flag raised one link edge
earlier, on the same edge as the last step of the reset sequence, passes
every run, since the simulator gives the flag and the Gray count the same
delay through their synchronisers.

The interface
-------------

Three statements of release 1.4 about the array link were not true of the
design or could be misread, and are corrected in the interface description
alone:

* ``arr{j}_data`` can change once as the core reset begins, with
  ``arr{j}_valid`` at 0. A scratch run of the chip bench, with a core reset
  at a random time while the outputs drained, saw it on the third
  ``clk_fast`` edge after ``rst_n`` fell in 96 of 400 trials and on the
  fourth in 246, never twice, and never with a beat.
* The latency of an end-of-event slot is now given to the ``arr_clk`` edge
  at which the array samples the beat: 33.7 to 37.4 ns with no copies
  (33.78 to 37.34 ns measured), 49.8 to 53.9 ns with nine copies per output
  and stamp. A scratch copy of the chip bench measured them over 300 random
  sets of link clock phases, 39 stamps each at every output. The range
  without copies is one ``clk_div4`` period wide, as it must be if it comes
  from where the link clock's edge falls against ``clk_div2`` and
  ``clk_div4``. Release 1.4's figures were taken at the link clocks'
  fixed phases of the bench, which cover five offsets against ``clk_div2``
  only, and half a ``clk_fast`` cycle after the launching edge.
* The ``clk_div4`` period whose length the core reset cuts is the one in
  progress at the second ``clk_fast`` edge after ``rst_n`` falls.

The scratch benches are not in the repository.

The layout (run T)
------------------

Both levels were laid out again from the mended RTL with release 1.4's
flow and settings, on eight threads. Synthesis gives 14,356 cells for the
partition (5,674 registers, 14,344 without buffers and ties) against
14,748, since OVERFLOW's link side keeps 3 bits in place of 64 and its
clear toggle is gone. The partition's outline follows its cells and comes
to 79.92 x 66.96 um, 1.62 um lower than release 1.4's, and its routed cells
fill 64.7% of the core. The partition's layout took about a minute, the
top's about five.

The top took three layouts. The first, on release 1.4's outline setting,
came to 369.36 x 145.80 um, and its routed cells filled 52.9% of the free
area, against 56 +- 3 in the floorplan check. The outline sizes the north
strip for the top's cells from synthesis plus an allowance for placement,
the tree and repair, which was 31% from the first routed top. Runs S and T
grew the cells by 28.0% and 24.6%, so the allowance is now 28%, and the
die came to 369.36 x 144.18 um, filled to 55.0%. On that layout the clock
check failed: the clock generator's six registers, which the clock root
drives without a gate, arrived at 352.7 ps at SS against the 350 ps target,
4.6 ps after the latest gated register. The tree builder balances them
through a chain of buffers and here strung one buffer more than in run S.
The tree stage now takes the chain's last buffer out while they arrive
later than the latest ``clk_fast_gated`` register (at the tree's estimate,
381.9 ps against 377.6, and 359.4 after one buffer), and on the third top
they arrive at 327.3 ps. The partition's layout stayed the same (same DEF).

The top's first global route hands detailed routing 59 gcell edges over the
adjusted capacity, 59 tracks in all (release 1.4: 40), and detailed routing
clears them with no violation.

=================================== ================ ================
figure                              release 1.4 (S)  release 1.5 (T)
=================================== ================ ================
partition setup, SS (sign-off)      +30.1 ps         +25.1 ps
partition hold, FF (sign-off)       +13.9 ps         +14.9 ps
top setup, SS (sign-off)            +40.5 ps         +25.8 ps
top hold, FF (sign-off)             +12.0 ps         +14.2 ps
flat setup, SS / hold, FF           +40.5 / +14.0 ps +28.1 / +14.2 ps
power, top / partition (TT)         75.42 / 3.23 mW  75.13 / 3.14 mW
static IR drop, top / partition     0.74 / 0.15%     0.73 / 0.24%
die, partition                      79.92 x 68.58 um 79.92 x 66.96 um
die, top                            369.36 x 146.88  369.36 x 144.18
routed utilization, partition / top 64.8 / 54.6%     64.7 / 55.0%
first global route, top             40 edges         59 edges
clk_fast insertion, top, SS         323.1 ps         327.3 ps
clk_fast_gated insertion, top, SS   335.8 ps         341.4 ps
=================================== ================ ================

The top's worst setup path runs from partition 1's network output into a
stage-2 switch's horizon register, and its worst hold path at FF from the
link input ``rx6_data[45]`` into partition 3. The partition's worst setup
path is still its core reset input into the ``clk_div4`` reset register.

Sign-off of run T
-----------------

``make signoff`` with ``--record`` ran the partition at commit ``801e23b``,
with the pending row that commit ``b99a72b`` adds, and the top, after its
third layout, at commit ``093e845``; the floorplan checks and ``make
checks`` followed. It printed::

   SIGNOFF OPEN sfh_ingress (not signed off): 26 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sainfoin_hd (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

It wrote the figures of both levels to ``runs/signoff.csv``. The top's
only open item is its level check, which takes the partition's verdict.
The project's checks passed but the four-state check, as before: floorplan
at both levels (64.7% of the partition's core, 55.0% of the top's free
area, channels 9.88 to 9.96 um), latency (17 and 18 cycles), SLVT share
(0.4%, 2.8% and 1.7%), scan shift (10 and 58 chains), flat timing (setup
+28.1 ps at SS, hold +14.2 ps at FF, +28.1 and +45.7 ps on the paths through
a partition pin) and the clock check of every clock (core clocks 30.6 ps
across the boundary, link clocks 6.0 ps, ``pclk`` 1.6 ps, crossing pairs
25.1 ps).

Mutants
-------

The draw moves with the RTL's text, and release 1.5's draw in the
partition caught 25 of 30 over all modules and 18 of 20 in control logic;
the top's caught 30 of 30 and 17 of 20. The first sign-off of run T also
left two counter mutants that no run reached: the partition's survivor 24
and the top's survivor 17, a carry into the second byte of a NO_ROUTE
counter. The chip bench's counter carry test now takes every link counter
of every link, and LATE, CLOSED and FULL of every output, past 255 and
checks each exactly (commit ``c55c6f8``), which catches the top's survivor
17 and a byte-full flag lost in any byte below the top one.

Survivor 24 is not caught. It clears the top byte of link 0's
STAMP_ERRORS counter, with its byte-full flag, on every edge out of reset,
so it shows only once that counter passes 2^24. At one word per
``lnk_clk`` cycle that takes 54 ms of simulated time, and the chip bench's
counter carry run takes about 12 s for 280 us, against 40 s for all runs
together. The partition's four other survivors (0, 2, 7, 22) change
nothing at the ports, as ``release_1.4.rst`` gives for each. So the draw
stands on the pending list with a 'tool:' reason, and the counter's unit
bench (``tb/unit/sfh_counter_tb.sv``, commit ``610cad8``) stands in. Its
carry run counts a 32-bit counter past 2^24 and fails on this mutant
(``at 16777216: counts 00000000 and ffff, expected 01000000 and ffff``).
Its other runs catch a byte-full flag never set, saturation removed and a
clear lost in one byte. The top's survivors are 95, 98 and 106, as in
release 1.4.

=============== =========== ========== ===================================
level           all         control    survivors
=============== =========== ========== ===================================
partition       25 of 30    18 of 20   0, 2, 7, 22, 24 (all), 92, 99
top             30 of 30    17 of 20   95, 98, 106 (control)
=============== =========== ========== ===================================

Partition bench
---------------

Survivor 7 of the partition's draw takes a stored input horizon of the
stage-1 switch as covered at once. The switch then clears the horizon after
one watermark has gone out on both outputs, while the switch watermark is
still older than it, and the next watermark on each output leaves without
it. The specification says the stored horizon stays until a watermark at
or past it has gone out on both outputs (Network, Watermarks). The chip's
ports cannot show the fault, because stage 2 and the reorder buffers keep
the horizon until their own watermarks pass it, and the sign-off does not
let a bench reach inside its dut. A first try bound a monitor into every
partition from the chip bench, and the sign-off's design check failed on
it (``bench/inside``), so the monitor moved to a bench of its own.

``tb/sfh_ingress_net_tb.sv`` drives one partition at its ports as the top
does: the three core clocks in phase, link clocks at 3.199 and 3.201 ns
with a random phase, the configuration bus on ``clk_div4`` with RUN,
START_STAMP and LINK_EN, lookup data on the ``clk_div2`` edge after each
request, and one credit back for each flit on a network output, from a
three-entry receiver. ``tb/sfh_net_monitor.sv`` watches both network
outputs. Within a run, watermarks only move forward, a horizon ahead of its
watermark comes again in every later watermark until one reaches it,
watermark flits carry nothing beside W and the horizon, and every copy
leaves before the watermark that closes its stamp. Each of the bench's four
runs (``+seed=1`` to ``+seed=4``, the last two with a receiver that retires
one flit in four late) has three passes. In the first two, one link leads
the other by six stamps and loses a word (two stale hits or one malformed
word), first link 0 and then link 1. The horizon then leads the switch
watermark, and the bench requires at least four such watermarks on each
output. It also checks every copy against the lookup tables, the horizon's
value and when it first and last appears, the credit loop, the last
watermark of each pass and the link counters. The third pass stops a clean
run while both links still send. A run takes about 0.03 s.

The sign-off counts the bench beside the chip bench through an
``[[extra_bench]]`` entry in ``signoff/sfh_ingress.toml``, and ``make
coverage`` runs it too. The chip bench's skew run gained the same traffic
over the whole chip: two passes of 30 stamps in which one link of each
partition leads the other by six stamps and loses a word after stamp 8,
12, 16 or 20, so that every output must flag the stamps h - 1 and h of each
horizon h (commit ``73e3e75``).

A scratch copy of the RTL in which both switch inputs take their horizon
as covered at once failed every run of the partition bench, on dropped
horizons, on the first watermark at or past the horizon without it, and on
too few leading watermarks. Scratch copies with swapped output masks, the
newest input watermark taken in place of the oldest, STAMP_ERRORS never
counted, requests not gated by RUN, and four credits in place of three
failed it as well (the last only in the runs with the slow receiver).

================================ ============ ============ =====================
partition draw                   all          control      survivors
================================ ============ ============ =====================
chip bench (run T's sign-off)    25 of 30     18 of 20     0, 2, 7, 22, 24; 92, 99
chip and partition benches       26 of 30     18 of 20     0, 2, 22, 24; 92, 99
================================ ============ ============ =====================

The sign-off names the run that catches survivor 7
(``sfh_ingress_net_tb.seed=4,throttle``). It also notes that at a release
only the design's own bench binds, and that bench alone catches 83.3% of
the draw over all modules, below the 85% bar. A release run would
therefore end SIGNOFF FAIL on the partition's draw, and none was made.

Second sign-off of run T
------------------------

``make signoff`` with ``--record`` ran again at commit ``948f7b8`` on this
machine from 20:17 to 21:09 UTC, after the partition bench went in. It
rebuilt nothing: the final DEF of each level kept run T's checksum
(``70fbda84`` partition, ``55010b4b`` top). It printed::

   SIGNOFF PASS sfh_ingress: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sainfoin_hd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passed at both levels, and the figures written to
``runs/signoff.csv`` equal the first sign-off's. The partition's mutant
check printed::

   pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   pass control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   note: all: 83.3% by the design's own bench alone, which is what binds at a release

Its coverage rose to 100% of lines and 99.1% of branches (99.6% and 98.6%
by the chip bench alone). The floorplan checks and ``make checks`` gave
run T's figures again, and the four-state check failed as before.

Unchecked
---------

No bench counts OVERFLOW or a 32-bit counter to saturation. The chip
bench's counter carry run takes about 13 s of the bench's 40 s, and under a
loaded machine the sign-off noted that all runs together took 42 s.

The partition bench has known gaps. It sends one loss a pass, and its exact
horizon checks assume that. It never overflows a link FIFO, resets a link,
disables a link, resets the core during a run or shifts scan, so the
monitor's handling of a link that rejoins after its own reset is not
exercised there. Its bound on how far a watermark may run ahead counts
from the time a word was put on the link, so it is loose by the lane's
latency, and a watermark that leaves one cycle late (survivor 0) passes.
Its credit check catches a flit sent without a credit but not a partition
that waits longer than it needs to, and its receiver is simpler than the
stage-2 switch. The monitor checks watermark flits and the order of copies
against them. It cannot check that the horizon is the newest of the
switch's inputs, only that it is not older than the one before, and an
unknown valid or kind bit passes it. The partition bench runs on the RTL
alone: the gate-level check runs only the chip bench.

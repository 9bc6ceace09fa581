Release 1.4
===========

Release 1.4 mends four faults of release 1.3's RTL at resets and clock
crossings, each with inputs that the interface allows, and lays both levels
out again from the mended RTL (run S). Nothing else changes in the design.
The clock check now holds every clock to the skew targets, the link clocks
and ``pclk`` included, and judges them on run S.

Release run
-----------

Release 1.4 is commit ``51edcab``. A fresh clone of it, with ``build`` a
link to an empty folder, was built and signed off by these two commands
alone, with the sign-off's lock check run::

   make signoff RELEASE=1
   make handoff

The run started at 08:59:52 UTC on 2026-12-23 on this machine (15 cores),
``make signoff`` ended at 09:47:11, 47 minutes later, and ``make handoff``
at 09:47:56. The steps, from the times of the files they wrote:

================================================ ============ =========
step                                             ended (UTC)  minutes
================================================ ============ =========
partition synthesis                              08:59:54     0.0
partition layout to GDS, on eight threads        09:00:40     0.8
partition views, one session per corner          09:00:59     0.3
partition sign-off                               09:08:12     7.2
top synthesis                                    09:08:21     0.2
top layout to GDS, on eight threads              09:11:50     3.5
top sign-off                                     09:40:00     28.2
floorplan checks and ``make checks``             09:47:11     7.2
``make handoff``                                 09:47:56     0.8
================================================ ============ =========

The verdicts as printed::

   SIGNOFF PASS sfh_ingress: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sainfoin_hd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both took the release bars. The lock check passed at both levels (2 of 2
items: the two limits files), and the record check compared 19 of 19
figures at each level with ``runs/signoff.csv`` (run S's working sign-off)
within tolerance. The layouts are run S's: the final DEF of each level has
the same checksum as the working run's (``f1214bf7`` partition,
``1528ab32`` top). ``make signoff`` then ended non-zero on the four-state
check alone (``checks failed: check-fourstate``); the floorplan checks,
latency, SLVT share, scan shift, flat timing and clock checks passed.
``make handoff`` wrote 29 files and its check failed on the partition's
3,428 gated registers in shift mode, as before (pending list).

The four faults
---------------

Each fault has tests in the chip bench or the unit benches that fail on
release 1.3's RTL (commit ``775419d``) and pass on the mended RTL (commit
``4d5e7c1``). The lines are those the tests printed on release 1.3.

Link FIFO reset handshake. The read side and the stamp checker left reset
two ``clk_div2`` edges after the reset input rose, whether or not a
``lnk_clk{k}`` edge had cleared the write pointer, which has a synchronous
reset. After a short link or core reset, or with the link clock stopped,
the read side compared its cleared pointer with the old write pointer, read,
and then ran a lap of 48 positions once the cleared pointer arrived. The
read side now leaves reset only once it has seen the synchronised write
pointer at its start, in a sample taken two ``clk_div2`` edges after its
reset inputs release, so the sample cannot predate the reset. The write
side's synchroniser of the read side's ready flag is cleared by the write
side's own resets, so that a ready flag from before the reset cannot
release it either.

* chip bench ``+link_faults``: ``link 0 DISCARDED reads 51 after a 0.2 ns
  link reset 0.1 ns after a lnk_clk edge, with no word sent, expected 3``
  (10 of 16 phases and widths), ``link 0 DISCARDED reads 48 after a 0.2 ns
  core reset, expected 0``, ``link 2 DISCARDED reads 31 after a core reset
  with its clock stopped, expected 0``, and in a run with a stopped clock
  the switch assertion ``a_input_forward``, or with assertions off ``link 6
  HITS reads 20 ... with no word sent, expected 10``
* unit benches: ``sfh_ingress_tb`` ``short_reset`` (``link 0 counter 6
  reads 48, expected 0`` in 12 of 40 trials) and ``dead_clock`` (a link
  clock that never starts: DISCARDED 34 or 1035)

Rejoin behind a switch's watermark. A link that rejoined after a reset at
an end-of-event word older than its last one sent that older watermark,
and the stage-1 switch stored it, so its watermark went back, the switch
watermark froze until RUN was set again, and the outputs stopped. A switch
input now keeps its stored watermark when an older one arrives; the
assertion holds the stored marks instead of the arriving ones.

* chip bench ``+rejoin_faults``: ``a_input_forward`` fires in
  ``u_part1.u_stage1``, and with assertions off every output stops at
  stamp S+6
* unit bench ``sfh_switch_tb`` ``rejoin``: ``output 0..7 last watermark is
  705, expected 711``, and ``old_mark``: ``input 0 stored mark after an
  older one is 107, expected 110``

APB answer across a core reset. The register engine's response registers
were cleared by the core reset, and the APB side could see the
acknowledge before the reset and take a cleared response: a read ended
with PRDATA 0 and no PSLVERR, and a refused access without PSLVERR. The
response registers now keep their values through the core reset.

* chip bench ``+apb_reset_faults``: ``read of ID cut by a core reset 21.5
  ns after its setup phase: PRDATA 0x00000000 without PSLVERR`` (12 of 47
  reset times)
* unit bench ``sfh_regs_tb`` ``reset_read`` (36 of 141) and
  ``reset_refused`` (34 of 141)

OVERFLOW's Gray copy on a clear. The copy was registered from the count,
which a clear or a reset drops to 0 in one edge, so up to 32 bits of the
copy changed at once into the ``clk_div4`` synchroniser. The copy now steps
towards the count one bit an edge, the highest differing bit first. A read
during the walk gets a value between the new count and the old one, and
the walk takes as many edges as the old count's Gray code has bits set.

* unit bench ``sfh_ingress_overflow_tb`` ``clear``, ``reset`` and
  ``stopped``: ``count_gray went from 00000007 to 00000000 on one lnk_clk
  edge``, and a modelled skew at the synchroniser took 8191 on the step
  from 4097 to 0

The crossing reasons of the link FIFO words, the read-ready synchroniser,
the OVERFLOW copy and the APB response say what holds now. Release 1.3's
record gives "a word is only read after it has been written" as the reason
that three mutants of the FIFO words' reset loads survive. Under a short
reset that did not hold at release 1.3, and with the mend it does: the
read side reads only slots that the write pointer has passed since it was
cleared.

Each of the three chip-bench tests rides on an existing run, since the
bench has the twelve runs that the sign-off allows: ``+test=resets
+link_faults``, ``+test=silent +rejoin_faults`` and ``+test=phase
+apb_reset_faults``. The bench's runs took 17.3 s against 15.4 s before.

The layout (run S)
------------------

Both levels were laid out again from the mended RTL with the flow and
settings of release 1.3, on eight threads. Synthesis gives 14,748 cells for
the partition (5,842 registers, 14,736 without buffers and ties) against
14,486, and 66,454 for the top against 65,617: the OVERFLOW walk, the
read side's two new registers per lane and the switches' extra watermark
compare. The partition's outline follows its cells and comes to
79.92 x 68.58 um, 0.54 um higher than release 1.3's, and the top's die to
369.36 x 146.88 um, within both levels' locked die areas. The partition's
layout took 1.3 minutes with synthesis and its views, the top's 4.9.

The top's first global route hands detailed routing 40 gcell edges over the
adjusted capacity, 40 tracks in all (release 1.3: 62 edges, 69 tracks),
and detailed routing clears them with no violation. The tightest area lies
at x = 279 to 282 um, y = 89 to 91 um, beside the reorder SRAMs over
partition 3.

The clock check now judges every clock. On run S it passes at SS and FF,
and the insertion of ``clk_fast_gated`` at the top's registers, 351.2 ps at
release 1.3, is 335.8 ps against the 350 ps target. The tree builder's
result moves with placement; nothing in the clock settings changed. At SS:

=============== ================ ======= ======= ======= ======= =======
clock           registers        count   min     max     skew    limit
=============== ================ ======= ======= ======= ======= =======
clk_fast_gated  top              9,585   313.8   335.8   22.0    80
clk_fast_gated  top + u_part3    10,331  307.4   335.8   28.4    100
clk_div2        top              3,545   313.9   337.4   23.4    80
clk_div4        top + u_part0    2,424   298.6   328.3   29.7    100
lnk_clk0        u_part0          1,331   129.2   133.9   4.7     80
lnk_clk1        u_part0          1,331   155.7   166.8   11.1    80
pclk            top              94      79.6    81.2    1.6     80
=============== ================ ======= ======= ======= ======= =======

The other link clocks give the same figures in their partitions (4.7 ps for
the even links, 11.1 ps for the odd ones), at FF 4.7 and 11.5 ps, and
``pclk`` 2.5 ps at FF. A link clock reaches registers in its partition only,
so its row across the boundary is its partition's. ``arr_clk`` is forwarded
and reaches no register.

=================================== ================ ================
figure                              release 1.3 (R)  release 1.4 (S)
=================================== ================ ================
partition setup, SS (sign-off)      +28.1 ps         +30.1 ps
partition hold, FF (sign-off)       +14.7 ps         +13.9 ps
top setup, SS (sign-off)            +43.5 ps         +40.5 ps
top hold, FF (sign-off)             +13.3 ps         +12.0 ps
flat setup, SS / hold, FF           +47.4 / +13.3 ps +40.5 / +14.0 ps
power, top / partition (TT)         75.90 / 3.27 mW  75.42 / 3.23 mW
static IR drop, top / partition     0.83 / 0.21%     0.74 / 0.15%
die, partition                      79.92 x 68.04 um 79.92 x 68.58 um
die, top                            369.36 x 145.80  369.36 x 146.88
routed utilization, partition / top 64.5 / 54.5%     64.8 / 54.6%
first global route, top             62 edges         40 edges
clk_fast_gated insertion, top, SS   351.2 ps         335.8 ps
=================================== ================ ================

The partition's worst setup path is still its core reset input into the
``clk_div4`` reset register; the top's lies inside reorder buffer 3
(``drain_step`` to ``in_window``), and its worst hold path at FF runs from
the link input ``rx6_data[39]`` into partition 3.

Sign-off of run S
-----------------

``make signoff`` with ``--record`` at commit ``b489233`` (the layouts were
already built and were taken as they stood) took 40.8 minutes and printed::

   SIGNOFF PASS sfh_ingress: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sainfoin_hd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It wrote the figures of both levels to ``runs/signoff.csv``. The project's
checks then passed but one: floorplan at both levels (64.8% of the
partition's core, 54.6% of the top's free area, channels 9.88 to 9.96 um),
latency (17 and 18 cycles for copies A and B at every link and output),
SLVT share (0.5%, 2.5% and 1.6%), scan shift (10 and 58 chains), flat
timing (setup +40.5 ps at SS, hold +14.0 ps at FF, +58.1 and +41.3 ps on
the paths through a partition pin) and the clock check of every clock.
The four-state check failed as before, on ``arr_clk`` with ``test_mode`` and
``scan_en`` unknown (pending list). ``make handoff`` failed its check on the
3,428 gated registers in the partition's shift mode (pending list). An
earlier sign-off of the same layouts, before the last bench change, failed
at the partition on mutants alone (see Mutants).

Mutants
-------

The mutants are drawn afresh from the mended RTL. In the first sign-off of
run S the partition's draw caught 25 of 30, one short of its bar, for two
reasons. The partition's bench took its runs from its own list, which held
none of the new fault tests, and no run counted far enough to reach a
counter's third byte. The partition's list now matches the top's, and a
counter carry test (``+counter_carry``, after ``test=tables``) drives every
MALFORMED and DISCARDED counter past 65,536 and checks each exactly. It
catches survivors 9 (bit 16 of MALFORMED held) and 94 (bit 15 of DISCARDED
inverted), and costs about 11 s of the bench's 35 s. The partition's draw
then catches 26 of 30 and 18 of 20, and the top's 30 of 30 and 17 of 20.

========= ===================================================================
draw      mutant and why no run sees it
========= ===================================================================
part. 0   bit 1 of the oldest mark in the due test of stage-1 output 1, so a
          watermark leaves one ``clk_fast`` cycle later with the same
          contents; no document fixes that cycle at the ports, and
          ``a_due`` is left out of the mutant builds (release 1.3's part. 0)
part. 2   the new read-ready synchroniser's second flop loses its
          asynchronous clear. Its first flop keeps its clear, and the write
          side's reset synchroniser needs two ``lnk_clk`` edges to release,
          so the second flop has loaded a 0 before the write side can leave
          reset: the clear is redundant at the ports. ``+reset_traffic``
          (words on every edge through 28 short link resets) passes on it
part. 7   the stage-1 switch takes a stored horizon as covered at once, so
          it forgets it after one watermark has carried it on both outputs;
          stage 2 and the reorder buffers keep it until their own watermark
          passes it (release 1.3's part. 21)
part. 22  word loads of zeros in reset lost in a link FIFO (part. 92 too):
          a word is read only after it has been written since the write
          pointer was cleared, which the mend makes true after every reset
part. 98  the stamp checker's run-start compare held at "not newer", which
          matters only for the word leaving the FIFO in the ``clk_div2``
          cycle where RUN rises (release 1.3's part. 99)
top 95    entry 3 of a stage-3 input buffer keeps its payload instead of
          loading, which needs a fourth flit in a cycle without a shift
          (release 1.3's top 95)
top 98    the core reset of a ``byte_full`` flag in output 3's first
          ``clk_fast`` counter lost, the reset term of release 1.3's top 98.
          The sign-off's bench starts every flop at 1, which hides a lost
          reset there; release 1.3's escape was caught by a run from another
          random start, and this one was not run again that way
top 106   word loads of zeros in reset lost in partition 0's link FIFO, as
          part. 22
========= ===================================================================

What release 1.4 closes and leaves open
---------------------------------------

Closed: the four faults, each with tests that fail on release 1.3's RTL;
the skew targets for every clock, the link clocks and ``pclk`` included,
which the clock check now judges and run S meets; the insertion of
``clk_fast_gated`` at the top's registers, open at release 1.3 with 351.2
ps and now 335.8 ps against 350 ps; a coverage check that passed while a
run failed, which now fails on a failed run.

Open:

* The hand-off check still finds the partition's 3,428 gated registers
  unconstrained in its shift mode (design review, G1). The cause is now
  known: with ``test_mode`` and ``scan_en`` held at 1, OpenSTA disables each
  bank gate's unconditioned ``CLK`` to ``GCLK`` arc (``report_disabled_edges``
  prints ``CLK GCLK constant SE=1``) and keeps only the kit's conditional
  arc, which is a falling one, so no rising edge reaches the registers.
  With ``test_mode`` left free, only the 58 gates' ``SE`` pins stay
  unconstrained. The sign-off times the registers. No constraint was changed
  for it in this release, and it stays on the pending list.
* The four-state check with ``test_mode`` and ``scan_en`` unknown, on the
  pending list as before.
* The top's first global route hands detailed routing 40 gcell edges over
  capacity, which detailed routing clears.
* Mutant top 98 and its kind stay weaknesses of the sign-off's bench, which
  starts every flop at 1 (see Mutants).
* The chip-bench test of a lane whose clock never starts stops the clock
  after five words, since a bench cannot set a power-up state through the
  ports; the unit bench ``sfh_ingress_tb`` (``dead_clock``) sets the power-up
  write pointer inside the design.
* The port latency and APB figures in the interface description come from
  runs of a copy of the chip bench with a measuring test, which is not in
  the repository.

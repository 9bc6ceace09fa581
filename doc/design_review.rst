Design review
=============

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits, errors and mode changes, and the budgets of
area, pins, timing, clocks and power. Each row below is a fault that a case
showed, the fix that the specification now carries, and the test or run
that covers it. A second reading of the plan later added the rows S1 to S5,
and reading the interface description against the RTL after release 1.1
added I1, a fault that no test had shown. The clock gating of release 1.3
was reviewed on its own, against the specification's gated-bank table,
which added G1 and G2.

Bench runs are named by their plusargs (``test=resets`` is the run
``+test=resets`` of ``sfh_tb``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The APB request toggle reset on presetn and the core's acknowledge
       on rst_n. After rst_n alone the core saw a request and replayed the
       last write, and an access in the first pclk cycle after a release
       completed before the core acted.
     - high
     - Four-phase level handshake. Each side waits to see the other idle
       after its own reset, the APB side answers PSLVERR while the core is
       in reset, and the core drops a request whose level falls.
     - ``test=resets``: each reset alone after an odd and an even number of
       accesses, with an access in the first pclk cycle after release.
   * - R2
     - D was loaded with START_STAMP at reset, when START_STAMP is 0, and
       stored watermarks had no start value. Links starting at stamp 1000
       drained about 1000 empty stamps, links at 3000 looked late, and a
       link enabled mid-stamp closed stamps without its hits.
     - high
     - CTRL.RUN. Tables, enables and START_STAMP are written only while
       stopped. Setting RUN loads D and every stored watermark, and links
       join at a word newer than START_STAMP - 1, flagging what they may
       have missed.
     - Message model in Murphi; ``test=runstart`` with links at START_STAMP,
       1000 and 3000 stamps ahead, and one link joining mid-stamp.
   * - R3
     - The array credit counter reset to 8 on rst_n while the array still
       held 8 beats, so 16 beats could be outstanding against 8 entries.
     - medium
     - The counter resets to 0, ``arr_ready`` rises when the core leaves
       reset, and the array returns its free entries as credits after that.
     - ``test=credits``: rst_n during credit starvation, with the bench's
       array model asserting on overrun.
   * - R4
     - Early drops during credit starvation and FIFO overflow drops reached
       no flag, so the array took lost events as complete.
     - medium
     - Loss horizon carried in watermarks and kept at each output, an
       incomplete flag in the end-of-event slot, and FIFO overflow marks the
       next accepted word.
     - ``test=credits`` and ``test=overflow`` check flags and counters.
   * - R5
     - A link silent for 4096 stamps let other links' copies alias into
       the window and drain under the wrong stamp.
     - low
     - Stall guard at D + 2048 - 8 with a sticky status. See also S4.
     - ``test=silent``: one link held in reset for 4,200 stamps. It first
       showed that the switches' watermark minimum wraps once the silent
       link falls 2048 stamps behind; a switch now holds its watermark then.
   * - R6
     - Full-rate links with random hits per stamp drift apart, and after
       about 0.6 us the leading links run past the 8-stamp window.
     - high
     - The specification states the traffic: one stamp sequence, the same
       words per stamp on every link, at most about six stamps of skew at
       the reorder buffer.
     - ``test=workload`` (FIGURE link_load_pct, outputs_per_hit,
       delivered_pct), ``test=skew`` at 5, 6 and 8 stamps, ``test=random``.
       Skew of 6 loses copies, so the window absorbs 5 stamps, not about
       six (open, listed).
   * - R7
     - A repeater on the stage-2 to stage-3 wires lengthens the credit loop
       to 4 cycles, and two-entry buffers then carry only 0.5 flit a cycle.
     - medium
     - Each input buffer is as deep as its credit loop; the specification
       gives every hop's loop and depth.
     - Unit bench of chained ``sfh_switch`` at one flit per cycle per hop,
       with the depths of the plain and registered hops (the repeater's
       loop of 4 is not in that bench yet).
   * - R8
     - Two correlated hits send four flits into one half in two cycles, and
       a stall would ripple back through the lookup SRAM across the
       partition boundary within one clk_fast period.
     - medium
     - A copy-pair buffer of five pairs after the replicator, and the FIFO
       issues a word only against free space there.
     - ``test=bursts``: correlated bursts on neighbouring links.
   * - R9
     - Counters on clk_div4 missed events that come up to four per
       clk_div4 cycle or at 312.5 MHz.
     - low
     - Each counter counts in its event's clock and is read as a timed
       synchronous path, or through a Gray-coded copy from lnk_clk.
     - ``test=overflow`` checks that OVERFLOW, the counted drops and the
       delivered copies add up to what was sent, and ``test=random`` checks
       the FULL counters against the full slots.
   * - R10
     - A 270 x 152 um die left a 2 um horizontal channel for eight switches
       that need about 1,400 um2 at 56%.
     - high
     - 10 um horizontal channel and a die of about 290 x 150 um.
     - First top placement: channel utilization from the floorplan check
       and the layout picture.
   * - R11
     - About 386 partition pins on a 65 um edge at one pin per five tracks
       needed 93 um, and a FIFO's flops exceeded the 1,000-flop chain limit.
     - high
     - Pins every three tracks, alternating M3 and M5, on a 70 um edge;
       chains counted per domain with at most 1,000 flops.
     - Partition floorplan with pins placed by script; the floorplan check
       in CI (pin sides, layers, chains).
   * - R12
     - The top's 19,000-cell budget left out the content that the plan puts
       there and about 6,000 hold buffers at the SRAM inputs.
     - high
     - Top budget counted from content; channels beside the reorder SRAMs
       widened for their logic.
     - First synthesis cell count per level; placed utilization of the top.
   * - R13
     - A clock gate whose enable is tied to 1, and every gate with its test
       enable at 1 in shift, passes no rising edge in the timer, so the flow
       left registers untimed.
     - medium
     - The matched gate's enable comes from a register, and shift mode
       puts a divide-by-1 generated clock on each gate output.
     - Early sign-off in CI at both levels and both modes.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Horizons were cleared only by RUN. A loss at stamp 100 stayed in
       every later watermark, and once D passed 2148 the old horizon read
       as newer than D, so half of all later stamps were flagged. The
       newest stamp seen aged the same way and raised a false stall.
     - medium
     - Every stored horizon has a valid bit. The stamp checker and each
       switch clear it once a watermark at or past it has gone out, and the
       reorder buffer once D moves past it. The newest stamp seen never
       falls behind D - 1.
     - ``test=wrap``: a loss, then over 2,100 stamps with no false flag or
       stall.
   * - S2
     - Words that arrived while stopped stayed in the link FIFOs and were
       taken as the new run's data when their stamps happened to be newer
       than START_STAMP - 1.
     - high
     - While RUN is 0 or a link is disabled, its FIFO is read every
       clk_div2 cycle and the words are discarded.
     - ``test=runstart``: old words sent while stopped never appear.
   * - S3
     - ``arr_phase`` was budgeted like data, so the array could not tell
       which of four clk_fast edges starts a clk_div4 cycle, and could find
       different ones at SS and FF.
     - high
     - ``clk_div4`` is forwarded as ``arr_clk`` beside the array link, and
       the array ports are timed against it.
     - ``test=phase``; the array model samples on ``arr_clk``; sign-off
       port timing.
   * - S4
     - After a link silence longer than half a wrap, a stalled output kept
       its slots and sent hits 4,096 stamps old as current ones once the
       watermark came round.
     - high
     - A stalled output discards its slots and closes no stamp until RUN is
       cleared and set again.
     - ``test=silent``: no slot drains after the stall, the stall stays after
       the link rejoins, and the output works after a restart.
   * - S5
     - The register enabling clk_fast's matched gate was on a scan chain, so
       a shift pattern could leave it at 0 and keep clk_fast off after
       scan_en fell.
     - medium
     - The register is kept off the chains like the phase counter, and it is
       loaded with 1 on every edge.
     - ``test=phase`` after scan_en falls; the floorplan check holds both
       registers off the chains.

Interface against the RTL
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The array credit counter wrapped. With more than 255 credits
       outstanding, for example after a glitch on ``arr{j}_credit``, a
       credit at 255 without a beat took the counter to 0. The output then
       sent no beat, the array returned no credit without one, and the
       output stalled until a core reset. Only an RTL assertion guarded the
       array's rule, and it does nothing in silicon.
     - high
     - The counter saturates. A credit that arrives at 255 without a beat
       is dropped, the array's rule stays, and after a breach the array
       gets at most 255 beats before it must return credits again.
     - The credit flood of ``test=credits,credit_flood`` (the bench is held
       to twelve runs, so it follows the credits run): more than 256 credits
       with no beat between them, once idle and once mid-traffic, then
       exactly 255 beats with no further credit. The credit link model in Murphi and the Python
       model's credit tests.

Clock gating of release 1.3
---------------------------

The gating was reviewed by someone who had no part in it, from the
specification and the RTL of commit ``790fc36``, with short runs on that
commit's routed layouts. These cases were worked through:

=================================== ================================================= ==========
case                                run or reading                                    result
=================================== ================================================= ==========
scan shift through gated banks      shift simulation of the routed netlists, all 10   pass
                                    partition and 58 top chains; with 45 bank gates'
                                    test enables tied low, 8 chains fail
capture                             read from the RTL (scan_en low, banks load on     pass
                                    their functional enables); not simulated
one domain reset alone              old and new FIFO, pair buffer and both SRAM       pass
                                    wrappers in lock step, 5 seeds, random link,
                                    read-side and joint resets, 672,359 compares a
                                    seed; with the reset term taken off the
                                    enables, 141,089 mismatches (stale words)
first access after each release     same bench, 191 FIFO and 209 pair buffer writes   pass
                                    on the first edge after a release
enable setup at SS                  timing of each gate's enable on the final         pass
                                    layouts: FIFO +1,199.9 ps, pair buffer +1,075.2,
                                    reorder write +432.3, reorder read +632.1,
                                    lookup +622.2
crossing registers, SS and FF       the project's flat clock check on both routed     pass
                                    levels: worst crossing pair 25.7 / 17.3 ps
insertion with the gates            same run: top registers at most 320.5 ps          pass
                                    (clk_fast_gated), partition 312.5 ps
write window superset               with the window cut below the writes,             pass
                                    ``write_in_window`` fires 79 times in
                                    ``test=workload``
=================================== ================================================= ==========

The reorder write gate's clock pin arrives about 80 ps ahead of the
registers and the gate needs up to 89 ps of setup, which the +139 ps that
the write decision had in release 1.2 would not have covered, so the gate
takes the registered flit valid. A FIFO word's enable also rises with the
link reset's asynchronous assertion, which can give a short pulse on that
edge, but only to words that the reset clears on the following edges.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - In shift mode ``test_mode`` and ``scan_en`` are held at 1, so every
       bank gate's test enable is a constant 1, and OpenSTA passes no clock
       edge through such a gate. A timing session in that mode leaves the
       3,428 gated registers of each partition unconstrained, which the
       project's flat timing check reads without noticing. With
       ``test_mode`` left free in a trial copy of the constraints, the
       worst shift hold on them was +37.6 ps at SS and +12.5 ps at FF.
     - medium
     - Open for the project's flat timing and hand-off checks, which read
       the shift constraints in OpenSTA and so leave these registers
       untimed. The sign-off times them: in release 1.3's
       sign-off of both levels, the constrained check found no register
       clock pin without a clock and no unconstrained endpoint in shift
       mode, and its shift slack passed at SS, TT and FF (the partition's
       worst shift setup path starts at a gated FIFO word). The
       constraints stay as they are, since they are the sign-off's.
     - The sign-off's constrained and slack checks in shift mode, release
       1.3 run (``runs/release_1.3.rst``). The hand-off check fails on
       these 3,428 endpoints in that run, and stays on the pending list.
   * - G2
     - Lint with ``-Wall`` gave three new warnings on the partition: the
       FIFO and pair buffer arrays were driven from one process a word on
       different clocks (MULTIDRIVEN), and the reset waiver no longer
       covered the lane's core reset port (SYNCASYNCNET).
     - low
     - Each word and entry is a register of its own generate block, and the
       waiver moved to the lane's port (commit ``88cd460``).
     - ``-Wall`` lint of both levels: the partition is clean and the top
       keeps its three earlier warnings.

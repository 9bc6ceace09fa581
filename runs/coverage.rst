RTL coverage and the protocol models' bench cases
=================================================

We measure line and branch coverage of the RTL (``rtl/*.sv``) over the
twelve runs of the chip bench and every run of the unit benches in
``tb/unit/``, merged. The figures below come from commit ``5160f85``. They
were taken from an export of that commit, because the checkout then held
uncommitted switch edits::

   git archive 5160f85 | tar -x -C build/coverage/src
   python3 scripts/coverage.py --source build/coverage/src --build build/coverage
   python3 scripts/coverage.py --self-test --source build/coverage/src --build build/coverage

``make coverage`` and ``make coverage-self-test`` run the same on the
checkout itself. Since commit ``d104097`` they also take the four runs of
the partition bench that the partition's sign-off lists as
``[[extra_bench]]``, and at that commit all benches together covered 100.0%
of the lines and 99.2% of the branches. The whole target took 245 s with four jobs, most of it the
chip bench's build (188 s at ``-j 2``).

Method
------

Every bench is built by Verilator with ``--coverage-line --coverage-user``.
The simulator's Verilator-compatible build takes the coverage options but
builds no coverage counts, and its run of the chip bench wrote no coverage
file, so Verilator itself stands in for this step. Each run writes its own
coverage file, and ``scripts/coverage.py`` merges them by source position,
so the instances of a module and the benches that build it count as one.
The points are those of the chip bench's build. A unit bench that builds a
module with other parameters may add points of its own, and these are left
out (none at this commit).

A branch is an arm of an ``if`` (the empty ``else`` included), an arm of a
``?:``, an arm of an ``if``/``else if`` chain or a case item. A line is a
source line inside the span of a statement block or arm, and it is covered
when any point that spans it was reached. Verilator gives points only to
procedural code and ``?:`` arms, so 834 of the 3,223 RTL lines that are
neither blank nor comment are measured. Continuous assignments without
``?:`` carry no point. The stamp checker's loss rules sit in such
assignments, and neither gap that the message model found there would have
shown in these figures.
Five files have no procedure or branch at all and are not counted:
``sfh_clock_gate.sv``, ``sfh_lut_ram.sv``, ``sfh_pkg.sv``, ``sfh_rob.sv``
and ``sfh_rob_ram.sv``.

The target fails under 90% of lines or of branches, and also when a bench
does not build, a run ends without a verdict or times out, or a passing run
leaves no coverage file. A unit bench stops with ``$fatal`` on a failure,
before Verilator writes its coverage file, so a failed unit run is left out
of the figures and listed. The self-test must see each of these refused:

* the chip bench's ``test=phase`` run alone (75.7% of lines, 62.2% of branches);
* a run whose coverage file is missing, and a coverage file cut short;
* a run log without a pass or fail line;
* each protocol-model case below with its fault forced (``+fault``).

All were refused at ``5160f85``.

Results
-------

=================================== ============ ============== ==========
runs                                lines        branches       uncovered
=================================== ============ ============== ==========
chip bench alone                    98.9%        97.4%          18
chip bench and the earlier units    100.0%       98.9%          4
every run                           100.0%       98.9%          4
=================================== ============ ============== ==========

The earlier units are the ingress, register, reorder and switch benches
without the new runs. The new runs add checks but no points, since
everything they reach was already reached. For comparison, the chip
bench's workload run alone gives 94.1% of lines and 90.5% of branches.

::

   FIGURE coverage_line_pct 100.0
   FIGURE coverage_branch_pct 98.9

Per file, over every run:

=========================== ========== ========== =========== ==========
file                        lines      %          branches    %
=========================== ========== ========== =========== ==========
sainfoin_hd.sv              64/64      100.0      6/6         100.0
sfh_apb.sv                  44/44      100.0      16/17       94.1
sfh_binning.sv              14/14      100.0      4/4         100.0
sfh_clkgen.sv               9/9        100.0      2/2         100.0
sfh_counter.sv              8/8        100.0      2/2         100.0
sfh_ingress.sv              29/29      100.0      6/6         100.0
sfh_ingress_overflow.sv     15/15      100.0      7/7         100.0
sfh_lane.sv                 19/19      100.0      2/2         100.0
sfh_last_stage.sv           19/19      100.0      8/8         100.0
sfh_link_fifo.sv            51/51      100.0      18/18       100.0
sfh_link_regs.sv            19/19      100.0      11/11       100.0
sfh_lut_port.sv             7/7        100.0      6/6         100.0
sfh_pair_buffer.sv          26/26      100.0      14/14       100.0
sfh_regs.sv                 98/98      100.0      59/62       95.2
sfh_replicator.sv           11/11      100.0      4/4         100.0
sfh_reset_sync.sv           7/7        100.0      2/2         100.0
sfh_rob_drain.sv            62/62      100.0      20/20       100.0
sfh_rob_packer.sv           30/30      100.0      13/13       100.0
sfh_rob_slots.sv            104/104    100.0      46/46       100.0
sfh_stamp_check.sv          57/57      100.0      32/32       100.0
sfh_switch.sv               103/103    100.0      45/45       100.0
sfh_switch_buffer.sv        35/35      100.0      22/22       100.0
sfh_sync.sv                 3/3        100.0      0/0         --
total                       834/834    100.0      345/349     98.9
=========================== ========== ========== =========== ==========

Two runs failed, and both are still in. The chip bench's ``test=skew``
fails on its EARLY counts, an open item of the specification (Traffic and
throughput), and is counted in the figures. The register bench's new
``test=cut`` (below) wrote no coverage file and is left out.

Uncovered
---------

=============================== =============================================================
point                           reason
=============================== =============================================================
``sfh_apb.sv:113``, ``else``    The slave waits in RESPOND for PSEL and PENABLE. It enters
                                RESPOND only in an access phase, or in the setup phase of an
                                access refused during a core reset, whose access phase
                                follows on the next edge. An APB master keeps both up until
                                PREADY, so no specified stimulus reaches this arm.
``sfh_regs.sv:139``, ``?:``     The request falls at C1. A request is up for at least one
(DECODE sees no request)        ``pclk`` cycle, which the engine's synchroniser shows on at
                                least two consecutive ``clk_div4`` edges at 100 MHz, so C1
                                always sees it up. Only a ``pclk`` above about 140 MHz could
                                reach it.
``sfh_regs.sv:143``, ``?:``     The request falls at C2 or C3. The new ``test=cut`` run
``sfh_regs.sv:148``, ``?:``     reaches both (once at C2, six times at C3), but it fails and
                                so leaves no coverage file.
=============================== =============================================================

Register bench run ``cut``
--------------------------

An APB reset cuts a write to START_STAMP after one to four ``pclk`` edges,
with its setup phase placed at seven phases of ``clk_div4``. The interface
description (APB reset) says the engine drops such an access if it had not
reached C1, and otherwise its effect stays. The run watches the engine's
state to tell whether the write passed C1 with the request still up, and
then reads START_STAMP twice. It fails at one of the 28 cuts::

   FAIL at 6425001 ps: phase 2, 1 edges: START_STAMP reads 010, the cut write of 011 had passed C1
   cut writes seen to fall at C1, C2, C3: 0, 1, 6

``sfh_apb`` resets its address, direction and write data registers on the
APB reset, on the same ``pclk`` edge that drops the request. The engine's
synchroniser still shows the request for two or three ``clk_div4`` edges.
When C0 falls after that ``pclk`` edge, the engine takes the reset payload,
a read of address 0, and commits it at C1 in place of the write. The same
edge also breaks the rule that the payload holds while the synchronised
request is up, which the qualified crossing in
``signoff/sainfoin_hd.toml`` relies on, so a C0 at the moment of the reset
could take a mix of old and reset bits. The RTL has not been changed.

Protocol models' cases
----------------------

The specification (Protocol models) lists four counterexamples of the
models as bench cases. Each is now a run, checked at the reorder outputs.
The first three use ``tb/unit/sfh_stamp_check_tb.sv``, which puts one
partition with its real link FIFOs, stamp checkers and stage-1 switch in
front of two reorder buffers (outputs 0 and 4). A single lookup entry sends
every hit to all eight outputs, and holding the stage-2 credits fills a
link FIFO. The fourth uses ``tb/unit/sfh_rob_window_tb.sv`` on one reorder
buffer. The runs send:

* ``lost_repeat``: a hit of S + 1 lost at the full FIFO right after the
  end-of-event word of S, then a repeat of that word, which carries the
  lost flag;
* ``malformed``: the end-of-event word of S and a hit of S + 1 malformed,
  then the rest of S + 1, with link 1 alone;
* ``clean_join``: part of START_STAMP sent while stopped, then the
  end-of-event word of START_STAMP - 1 again after RUN is set;
* ``window``: copies of D + 8 on 16 consecutive cycles, from 0 to 7 cycles
  after the watermark that closes D, at 32 start stamps in four groups, two
  of which take D + 8 across the wrap.

With ``+fault`` each run forces one signal so that the design behaves as in
its counterexample, or for ``clean_join`` the other way, and the run must
then fail. All four pass as they stand and fail with the fault.

=============== ======================================== ======================== ======================
run             checked                                  fault forced             with the fault
=============== ======================================== ======================== ======================
``lost_repeat`` OVERFLOW 1, STAMP_ERRORS 1, S + 1 alone  ``carry_loss`` at 0      S + 1 unflagged
                flagged and drained without the lost
                hit, at both outputs
``malformed``   MALFORMED 2, S and S + 1 alone flagged   ``pending_loss`` at 0    S + 1 unflagged
``clean_join``  DISCARDED 4, START_STAMP unflagged and   ``discarded_eoe`` at 0   START_STAMP flagged
                drained without the stopped hits
``window``      one copy in the freeing cycle,           ``in_window`` at 1 in    D + 8 drains one copy
                COPIES + EARLY equal to the copies       the cycle that frees     short of COPIES
                sent, D + 8 drained with exactly the     the slot of D
                copies written, D + 1 to D + 8 flagged
=============== ======================================== ======================== ======================

``clean_join`` pins the limitation that the specification keeps, so there
is no old behaviour to put back. Its forced fault only shows that the run
notices a join taken the other way. The pipeline model's counterexample
came before the RTL, so the fault of ``window`` stands for its hazard (a
copy written into a slot as it is freed), not for an earlier RTL. In the
run every one of the 32 moves met one copy in the freeing cycle, with 1 to
8 copies early and 8 to 15 written.

Not checked
-----------

Expression and toggle coverage were not measured. Sign-off's own coverage
check, which counts the chip bench alone, was not run here, and these
figures do not stand for it.

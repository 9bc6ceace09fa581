Sainfoin-HD specification
=========================

Sainfoin-HD is the time-stamp-ordering hit dispatcher of the track-finding
processor. It takes 64-bit hit words from eight detector-layer links, looks up
in a table per link which track-engine cells a hit can reach, sends up to two
copies of each hit through a replicating radix-2 butterfly to eight outputs,
and hands each output's copies to the track-engine array in bunch-crossing
stamp order, one stamp after the other, each closed by an end-of-event slot.

The block is hardened in ASAP7 as one top level, ``sainfoin_hd``, over four
copies of one partition, ``sfh_ingress``. Each partition serves two links.
The top holds the eight lookup SRAMs, the last two butterfly stages, the
eight reorder buffers, the clock generator and the register engine.

This page is the reference for the RTL, the testbench and the Python model.
Ports and registers, with the outcome of every collision, are in the
interface description (``doc/interface.rst``).

Data formats
------------

Link word (64 bits, on ``rx{k}_data``):

============ ======= ====================================================
field        bits    meaning
============ ======= ====================================================
kind         63:62   ``01`` hit, ``10`` end-of-event, ``00`` and ``11`` malformed
stamp        61:50   bunch-crossing stamp, modulo 4096
layer        49:46   detector layer
u            45:30   first coordinate
v            29:14   second coordinate
(ignored)    13:0    not stored
============ ======= ====================================================

Lookup entry (64 bits, one per bin and link): route A in bits 31:0 and route B
in bits 63:32. Each route holds an output mask in bits 7:0, a cell mask in
bits 23:8 and reserved bits 31:24, which are ignored. A route with an empty
output mask makes no copy.

Copy (64 bits): stamp 63:52, layer 51:48, u 47:32, v 31:16, cell mask 15:0.
The cell mask is the route's cell mask, which applies to every output in the
route's output mask.

Network flit: ``valid``, ``kind`` (0 copy, 1 watermark), a destination mask
and 64 data bits. The mask is 8 bits wide into stage 1, 4 bits after stage 1
and 2 bits after stage 2. A copy flit carries a copy. A watermark flit
carries the watermark stamp W in bits 11:0, the loss horizon in bits 23:12
and the horizon's valid bit in bit 24; its other bits and its mask are 0.

Array slot (64 bits): a copy, or an end-of-event slot with the stamp in
bits 63:52, the incomplete flag in bit 51 and the copy count (0 to 16) in
bits 50:46, other bits 0.

Stamp arithmetic
~~~~~~~~~~~~~~~~

Stamps are compared modulo 4096 within half the range: stamp a is newer than
stamp b when ``(a - b) mod 4096`` lies in 1 to 2047. "At or past" means equal
or newer. "Newest" and "oldest" of a set follow this order. Every stamp
difference below is modulo 4096.

Clocks and resets
-----------------

``clk_fast`` enters at the top and feeds the clock generator ``sfh_clkgen``.
A 2-bit phase counter runs on the ungated ``clk_fast`` root and is held at 0
while the core reset is asserted and while ``scan_en`` is 1. Three
integrated clock gates (``sfh_clock_gate``) are driven from the same root:

========== ======================================= ====================
clock      gate enable (from the phase counter)     period
========== ======================================= ====================
clk_fast   ``fast_enable``, a register set to 1     0.8889 ns
clk_div2   phase bit 0 is 0                         1.7778 ns
clk_div4   phase is 0                               3.5556 ns
========== ======================================= ====================

So after the core reset or a scan shift ends, ``clk_div2`` and ``clk_div4``
rise together on the first ``clk_fast`` edge, and every fourth edge after it.
``fast_enable`` is loaded with 1 on every edge. It exists so that all three
clocks pass through matched gates. It is kept off the scan chains, like the
phase counter, so that no shift pattern can close the ``clk_fast`` gate. In
shift mode (``test_mode`` = 1, ``scan_en`` = 1) the test enable opens all
three gates.

``arr_clk`` is the gated ``clk_div4`` forwarded to the array beside the array
link, so that the array samples each beat on the ``arr_clk`` edge after the
one that launches it. ``arr_phase`` toggles each ``clk_div4`` cycle and
``arr_ready`` is 1 once the core is out of reset.

Register banks that load seldom and the SRAMs' clock pins sit behind
clock gates of their own, so that they are clocked only when they load or
are accessed. Each gate is an ``sfh_clock_gate``, and its enable is
sampled while its clock is low:

=========================== ============ ========== ======== =============================================== ============
bank                        unit         clock      gates    enable                                          test enable
=========================== ============ ========== ======== =============================================== ============
link FIFO word (51 bits)    partition    lnk_clk    48       write into that word, or write side in reset    shift
pair buffer entry (98 bits) partition    clk_div2   10       write into that entry, or write side in reset   shift
lookup SRAM clock           top          clk_div2   8        the SRAM's enable (lookup or table access)      none
reorder SRAM write clock    top          clk_fast   8        a flit in the slot controller's input register  none
reorder SRAM read clock     top          clk_div2   8        the drain's read                                none
=========================== ============ ========== ======== =============================================== ============

A gated bank loads its new value, or 0 in reset, on every edge that its
gate passes, and has no hold multiplexer. "Shift" is ``test_mode`` and
``scan_en`` together, as at the matched gates, so every chain shifts
through the gated banks, and in capture the banks load as in functional
operation. The SRAMs are not scanned, so their gates take no test enable.
A write into the reorder SRAM is decided too late in the cycle for its
gate's setup, so that gate opens for every flit in the register before
the decision, a superset of the writes (the assertion ``write_in_window``
in ``sfh_rob`` holds every write inside it). The SRAM pins keep their own
enables, so the gates change no access.

Clock tree targets of the three core clocks, from the root at the west edge:

=============================== ============= ============= =============
target                          clk_fast      clk_div2      clk_div4
=============================== ============= ============= =============
insertion delay, top registers  350 ps        420 ps        420 ps
insertion delay, partition      595 ps        714 ps        714 ps
skew within a domain            80 ps         80 ps         80 ps
=============================== ============= ============= =============

The link clocks ``lnk_clk0`` to ``lnk_clk7`` and ``pclk`` are held to the
same skew, 80 ps within a level, and have no insertion target.
``arr_clk`` is forwarded and reaches no register. Skew across the partition
boundary is at most 100 ps for every clock. Registers on a
crossing among the three clocks see the divided clock within 80 ps of
``clk_fast``, or 100 ps when the two registers are in different levels, at
SS and at FF. The top tree therefore delivers each clock to a partition's
pin early by the partition's own insertion delay, which the partition's
timing view gives. The three core clocks reach a partition through separate
gated branches of the top's tree, which share only the tree above the
gates, so the partition keeps 40 ps for the top on every path between two
of them, beside the 8 ps of hold uncertainty and above the capture clock's
own setup uncertainty (``sfh_ingress`` constraints, "Core clocks across
each other"). Flat timing of run G in the top's closure record found up to
39 ps of arrival difference and branch derate at FF on such a pair. The
trees of the full pass and their measured insertion and skew are recorded
in ``runs/first_full_pass.rst``.

Resets:

``rst_n``
   Synchronised to ``clk_fast`` in ``sfh_clkgen`` (two flops with
   asynchronous assertion), then one more register whose release happens
   while the phase counter is held at 0. The result, ``core_rst_n``, goes to
   every partition as a synchronous reset. Each level, the top included,
   re-registers it once per clock domain (``clk_fast``, ``clk_div2``,
   ``clk_div4``) before fan-out, so that every level and domain leaves reset
   on the same ``clk_fast`` edge, which is a ``clk_div4`` edge. The top's
   ``clk_fast`` logic is spread over the whole die, so each of its switches
   and reorder buffers takes the reset through one more register beside it,
   and leaves reset one ``clk_fast`` cycle later. Nothing notices, because
   nothing moves before RUN is set. It clears the
   pipelines, the network, the reorder buffers, the configuration, the
   counters and the register engine's side of the APB handshake, and holds
   both sides of every link FIFO in reset.
``lnk_rst_n{k}``
   Synchronised into ``lnk_clk{k}`` for the FIFO's write side and into
   ``clk_div2`` for its read side and the link's stamp checker. Either side
   is also held by the core reset (a second synchroniser from ``core_rst_n``
   into ``lnk_clk{k}``). The write pointer has a synchronous reset, so the
   read side leaves reset only once it has seen that pointer cleared, in a
   sample taken two ``clk_div2`` edges after its reset inputs release. The
   write side waits for the read side through a synchroniser that the write
   side's own resets clear. Link k therefore takes no word while either side
   is in reset, and a link whose clock is stopped keeps its write side in
   reset. Other links go on.
``presetn``
   Synchronised into ``pclk``. Resets the APB slave and its half of the
   handshake. Core state is kept.

Flops have synchronous resets, except in the synchronisers.

Ingress partition
-----------------

Each partition serves links 2p and 2p+1 with two identical lanes and one
stage-1 switch.

Link FIFO
~~~~~~~~~

``sfh_link_fifo`` holds ``FIFO_DEPTH`` words (16 planned, 12 to 24 accepted)
of 51 bits: link word bits 63:14 and a lost flag. It is written on
``lnk_clk{k}`` when ``rx{k}_valid`` is 1 and the write side is out of reset.
A word that arrives while the FIFO is full is dropped, counted in
``OVERFLOW`` and marks the next word that is written (lost flag = 1).
``OVERFLOW`` is kept on ``clk_div4``, which adds the steps of a three-bit Gray
count of dropped words on ``lnk_clk{k}``. Pointers cross as Gray codes
through two-flop synchronisers.

The read side is on ``clk_div2``. While the dispatcher is stopped (RUN = 0)
or the link is disabled, the read side takes one word each cycle and
discards it (``DISCARDED``), so that a new run sees only current words.
While running and enabled, a word is issued only if the lane's copy-pair
buffer has room for it and for every word already issued and not yet
written there.

Stamp checker
~~~~~~~~~~~~~

``sfh_stamp_check`` keeps, per link, the stamp of the last end-of-event
word accepted (``last``), a ``joined`` flag and a loss horizon with a valid
bit. Setting RUN sets ``last`` to START_STAMP - 1, clears ``joined`` and the
horizon.

Joining at a run start. Until the link has joined, every word is discarded
and counted (``DISCARDED``). The first word whose stamp is newer than
``last`` joins the link and is then handled as below. The join is clean when
the last word discarded before it was the end-of-event word of ``last``
(START_STAMP - 1). Otherwise earlier words of the joining word's stamp may
have been missed, and the horizon is raised to the joining word's stamp. A
malformed word never joins, whatever its stamp field holds.

Joining after a link reset. A link whose read side leaves reset during a run
has lost its ``last``. It discards words until its first end-of-event word,
with stamp e, which joins it: ``last`` becomes e, the horizon is raised to e,
the word is counted in EOE and a watermark W = e goes out. e can be older
than the link's last watermark before the reset, for example when the link
repeats a word. The stage-1 switch then keeps the watermark it holds for the
link, so the switch watermark does not stop, and copies of the link for
stamps up to that watermark are counted as late or closed at the outputs.

Once joined:

* a hit newer than ``last`` is accepted;
* an end-of-event word newer than ``last`` is accepted, sets ``last`` to its
  stamp and makes a watermark with W = its stamp;
* a hit or end-of-event word that is not newer than ``last`` is stale: it is
  dropped and counted (``STAMP_ERRORS``), and its stamp raises the horizon;
* a malformed word is dropped and counted (``MALFORMED``). It may have
  belonged to any stamp after ``last``, so it raises the horizon to
  ``last`` + 1, and the next end-of-event word accepted raises the horizon
  to its own stamp;
* a word with the lost flag raises the horizon to its own stamp when it is
  accepted. A stale word with the lost flag is handled like a malformed
  word: ``last`` + 1 now and the next accepted end-of-event stamp later.

The last word discarded is remembered while the dispatcher is stopped,
because the read side keeps reading the FIFO in order then. It is forgotten
at a link or core reset. Note that before the join a repeated end-of-event
word of START_STAMP - 1 looks exactly like the real one, so such a join is
taken as clean.

A well-formed word whose stamp lies far ahead of its link's stream, as a
corrupted stamp field gives, is newer than ``last`` and is accepted, so a
link must not send one. The rules then give the following. A hit 9 to 2039
stamps ahead is dropped as early at the outputs and flags every stamp up to
its own as incomplete. A hit 2040 to 2047 stamps ahead stalls its outputs
until RUN is cleared and set. An end-of-event word far ahead becomes the
link's ``last``, so the link's later words are stale, and their stamps close
without its hits and without the incomplete flag.

"Raises the horizon to s" means: if the horizon is not valid, it becomes s
and valid; otherwise it becomes the newer of the two. Every watermark carries
the horizon, and the checker clears the horizon's valid bit when it sends a
watermark at or past it.

Binning and lookup
~~~~~~~~~~~~~~~~~~

``sfh_binning`` computes the lookup address of a hit from u and the link's
``BIN`` register (offset in bits 15:0, shift in bits 19:16, 0 to 15):
``bin = (u - offset) >> shift``, where ``u - offset`` is a 16-bit
difference and a result above 255 is clamped to 255. The address goes out on
``lut{k}_addr`` with ``lut{k}_req`` = 1. The lookup SRAM at the top is read
on the next ``clk_div2`` edge, and the partition registers ``lut{k}_rdata``
on the edge after that. The word's other fields travel alongside.
End-of-event words make no lookup request.

Replicator and copy-pair buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sfh_replicator`` builds, from a hit and its lookup entry, copy A from route
A and copy B from route B. A route with an empty output mask makes no copy.
A hit with no copy is dropped and counted (``NO_ROUTE``); ``HITS`` counts
every hit accepted by the stamp checker. An end-of-event word becomes one
watermark flit. The result is one entry of the lane's copy-pair buffer (five
entries, each holding up to two flits). The buffer is written on
``clk_div2`` and read on ``clk_fast``; its pointers have one writer each and
are read across as timed synchronous paths.

Last ingress stage
~~~~~~~~~~~~~~~~~~

On ``clk_fast`` each lane takes the flits of the buffer's head entry one per
cycle, copy A first, into its output register, which is an input of the
stage-1 switch. The lane needs a credit for each flit. The latency from the
FIFO output register to this register is 11 ``clk_fast`` cycles for copy A
and 12 for copy B, without contention.

Network
-------

Every switch is ``sfh_switch``: two inputs, two outputs, one ``clk_fast``
cycle from input to output register.

Routing. Input flit mask m has width W (8, 4 or 2). Output 0 serves the lower
half of the mask and output 1 the upper half; the flit goes to each output
whose half of m has a bit set, with that half as its new mask. Stage 1 (in
each partition, inputs links 2p and 2p+1) splits on output bit 2, stage 2
(top, inputs the same half from two partitions) on bit 1, stage 3 (top,
inputs one stage-2 output from each partition pair) on bit 0. Output
``j = 4h + 2b1 + b0``.

Buffers and credits. Each input has a buffer of ``DEPTH`` entries, bypassed
when empty, so a flit can go from the previous output register to this
switch's output register in one cycle. A sender holds one credit per free
entry of the receiver's buffer, sends only with a credit, and gets a credit
back one registered cycle after the receiver retires an entry. The loop of
each hop and the depth that carries one flit per cycle:

============================== ===================== ===== =====
hop                            registers on the way  loop  depth
============================== ===================== ===== =====
last ingress stage to stage 1  credit                2     2
stage 1 to stage 2             credit at the top and 3     3
                               in the partition
stage 2 to stage 3             repeater each way,    4     4
                               then credit
stage 3 to reorder input       none (always taken)   -     -
============================== ===================== ===== =====

The stage-2 switches sit over their partition pairs and the stage-3
switches at the middle of the die, about 90 um away. Placed timing missed
clk_fast on that hop by 56 ps through the stage-3 input logic, so it has a
repeater register each way, which spends one of the two spare cycles of the
latency budget.

Replication and arbitration. A copy whose mask spans both outputs goes to
both when both can take it. If only one can, the copy goes there, and the
rest of its mask stays at the head of its input. An input's head retires only
when every destination is served, so copies from one link to one output stay
in order. Each output arbitrates round-robin between the inputs that want it.
An output can take a flit when it has a credit and sends no watermark in that
cycle.

Watermarks. Each switch keeps the newest watermark of each input and, per
output, the last watermark it sent. A watermark flit at the head of an input
is consumed in one cycle without using an output: it sets that input's stored
watermark when it is newer than the stored one, and, when its horizon is
valid, raises the input's stored horizon. An older watermark, which only a
rejoin after a link reset sends, leaves the stored one as it is, so stored
watermarks never move back.
A watermark flit needs a credit like any flit. The switch's watermark is the oldest of its
enabled inputs' watermarks. An input is enabled when any of the links behind
it is enabled (a static setting). When the switch's watermark is newer than
the last one sent on an output, a watermark flit is due there. It goes out
when no copy wins that output, and at the latest in the next cycle, in which
it wins over copies. It carries the newest valid horizon of the switch's
inputs. The switch watermark only moves forward: when one input falls 2048
or more stamps behind the other (a link silent for half a wrap), the oldest
mark would look older than the one already sent, and the switch holds its
watermark until RUN is set again. The outputs have stalled on the copies of
the other links long before. A stored input horizon is cleared once a watermark at or past it has
gone out on both outputs.

Run start. Setting RUN sets every stored watermark to START_STAMP - 1 and
clears every stored horizon. While RUN is 0, each switch retires every input
head without sending it, so the network empties within a few cycles of RUN
clearing. Credits are never reset by RUN.

Reorder buffer
--------------

Each output j has ``sfh_rob``: a 128x64 two-clock SRAM (``sfh_rob_ram``,
written on ``clk_fast``, read on ``clk_div2``), a slot controller on
``clk_fast``, the drain on ``clk_div2`` and the array packer on
``clk_div4``.

Window. D is the oldest stamp not yet drained. The window is D to D + 7, and
slot i (0 to 7) holds the stamp of the window that is i modulo 8. Each slot
has 16 entries, at SRAM address ``{i, entry}``, and a count.

Copies. A copy with stamp s arriving from stage 3 is registered beside the
SRAM and, one cycle later, written at ``{s mod 8, count}`` unless it is
dropped. The rules below are taken in this order, and the first that
applies counts the copy:

* ``EARLY`` while the output is stalled;
* ``LATE`` when D is newer than s;
* ``CLOSED`` when s is in the window or is D + 8, and is not newer than
  the output's watermark;
* ``FULL`` when its slot (or, for D + 8, the next lap) already holds 16
  copies;
* ``EARLY`` when s is newer than D + 8, or when s is D + 8 and its entry
  is not yet behind the drain (see Next lap below).

Otherwise it is written and counted (``COPIES``). Early and full drops raise
the output's horizon to s.

Watermarks. The output keeps the last watermark W it received and a horizon
with a valid bit. A watermark flit sets W and, if its horizon is valid,
raises the output's horizon. Stamp D is closed when W is at or past D.

Drain. When D is closed, the drain reads D's copies in arrival order, one
per ``clk_div2`` cycle, then sends the end-of-event slot of D (stamp, count,
incomplete flag), frees the slot and moves to D + 1 without an idle cycle.
On each ``clk_div2`` edge the drain decides what goes out on the next one
(the next copy's read address, or D's end-of-event slot and the move to
D + 1), sampling W, the counts and the horizon on that edge. Stamp D is
incomplete when the output's horizon is valid and at or past D. The
horizon's valid bit is cleared when D moves past it. ``STAMPS`` counts
stamps drained and ``INCOMPLETE`` those flagged.

Next lap. Once D is closed its count is final, and D + 8 can take D's slot
behind the drain. The write side keeps a second count, the lap count, for
the copies of D + 8. A copy of D + 8 that is not closed is written at
``{D mod 8, lap count}`` when the drain has already read that entry of D,
or when the drain has finished D (its D differs from the write side's). The
write side registers the drain's read index on every ``clk_fast`` edge and
takes the copy when the lap count is below that register in the cycle of
the write, so a lap write lands at least two ``clk_fast`` edges after the
read of its entry. A copy of D + 8 that would overtake the drain is dropped as early,
and one that finds 16 copies in the lap as full. The drain's read index is
the number of D's copies it has read. It is 0 at the start of each stamp,
and the drain clears it on its second ``clk_div2`` edge after RUN falls.
RUN comes from a ``clk_div4`` register, so it stays 0 for at least one
``clk_div4`` cycle and the index is 0 when the write side starts a new run.
No lap copy of a new run is therefore taken before the drain has read D.

Slot freeing. The write side keeps its own copy of D. On each ``clk_fast``
edge where it differs from the drain's D, it moves on by one stamp, loads
the count of D's slot from the lap count, which becomes the count of the
new D + 7, and clears the lap count. A copy classified against the old D is
handled in that cycle as before the move, so a copy of the old D + 8 goes
into the lap and none is dropped because of the move. For example, with
D = 100 and the drain at entry 5 of 100, copies of 108 may fill entries 0
to 4 of slot 4. When 100 has drained, slot 4 holds 108 with that count and
the next copy of 108 goes to the following entry.

Newest stamp and stall. The output keeps N, the newest stamp of any copy
that reached it, and never lets it fall behind D - 1. When N - D reaches
2040 (within 8 stamps of D + 2048), the output stalls. The copy that
brings N there is itself dropped as early. A stalled output sets its sticky
bit in ``STATUS``, drops every later copy as early, discards its slots and
closes no stamp until RUN is cleared and set again. This keeps stamps from
aliasing across the wrap when one link is silent for half a wrap. If the
output stalls while D is being drained, the slots already decided still go
out, at most four (the drain's queue and the read beside the SRAM), and
nothing after them. D then gets no end-of-event slot unless it was among
those four.

Array link. The drain's slots go two per ``clk_div4`` beat
(``arr{j}_data[63:0]`` first, ``[127:64]`` second, each with its bit of
``arr{j}_valid`` and ``arr{j}_eoe``). A beat goes out when the credit counter
is above 0 and at least one slot is ready; it then carries one or two slots.
The counter resets to 0, drops by one per beat and rises by one per
``clk_div4`` cycle in which ``arr{j}_credit`` is 1. ``BEATS`` counts beats.
The counter holds at 255, so a credit that comes at 255 in a cycle without a
beat is dropped. The array must still keep at most 255 credits outstanding.
If it returns more, for example through a glitch on the credit line, it loses
the surplus and the output goes on sending, but from then on it gets at most
255 beats before it must return credits again.

Run start and stop. Setting RUN loads D = START_STAMP, W = START_STAMP - 1,
N = START_STAMP - 1, clears every slot, the lap count, the horizon and the
stall. While RUN
is 0 the output ignores network flits and counts nothing; clearing RUN
stops the drain after the current beat.

Traffic and throughput
----------------------

A link delivers at most one word per ``lnk_clk`` cycle (312.5 M words/s),
the ingress pipeline takes one word per ``clk_div2`` cycle, and the network
input one flit per ``clk_fast`` cycle. The links share the bunch-crossing
sequence, so at full rate they send the same number of words per stamp. With
H hits per stamp per link, 1.8 outputs per hit and uniform outputs, an
output drains 1.8H copies and one end-of-event slot per stamp in the time of
H + 1 link words, 93% of its drain capacity at H = 5, which is why the drain
moves between stamps without an idle cycle.

Links drift apart by a few stamps. A copy more than 7 stamps after D is
early unless it fits in the next lap, and D closes only when the slowest
link's end-of-event word has reached the output. With the links 6 stamps
apart, the leading links' copies of D + 8 arrive about two stamps after D
closes, by which time the drain has read most of D, so they go into the
lap. The bench sends the links 5 and 6 stamps apart without loss, and 8
apart with every copy of a leading link from D + 8 on dropped as early
(``test=skew``). It also sends the two links of each partition 6 stamps
apart with a word lost on the leading one, so that the partition's horizon
leads its switch watermark for several watermarks, and the partition bench
checks those watermarks at the partition's network outputs. Its traffic is five hits and one end-of-event word per
stamp on every link, back to back at one word per ``lnk_clk`` cycle, with
1.8 outputs per hit spread evenly over the outputs, so nine copies per
output and stamp. The lap holds only as many copies of D + 8 as the drain
has already read of D, so this holds for that traffic and not for
every traffic. At the full rate of this section, links 7 stamps apart lose
copies that overtake the drain; the unit bench's ``skew7`` run counts
them against its model.

Registers
---------

APB (``pclk``) reaches the register engine (``clk_div4``) over a four-phase
request and acknowledge handshake. Address, direction and write data are
held stable while the request is up. After its own reset each side waits
until it sees the other side idle. The APB side answers PSLVERR, without
effect, while the core side is in reset, and the core side drops a request
whose level falls before it is served. The register map is in the interface
description. One staging register, shared by the eight tables, holds the
low half of an entry until its high half is written. Counters are 32 bits, saturate at all ones, count in their
event's clock (``OVERFLOW`` in ``clk_div4``) and clear when written. Tables, link enables, START_STAMP and
the BIN registers can be written only while RUN is 0, and START_STAMP at
least two ``clk_div4`` cycles before RUN is set; otherwise the access
ends with PSLVERR and has no effect.

Latency
-------

From the FIFO output register to the reorder SRAM write, in ``clk_fast``
cycles, without contention. The trigger allows 19.

=========================================== ========= ======= =======
step                                         clock     copy A  copy B
=========================================== ========= ======= =======
FIFO output register                         clk_div2  0       0
stamp check                                  clk_div2  2       2
binning, lookup address register             clk_div2  4       4
lookup SRAM read                             clk_div2  6       6
lookup data register                         clk_div2  8       8
replicator into the copy-pair buffer         clk_div2  10      10
last ingress stage                           clk_fast  11      12
stage 1 output register                      clk_fast  12      13
stage 2 output register                      clk_fast  13      14
repeater register                            clk_fast  14      15
stage 3 output register                      clk_fast  15      16
reorder input register                       clk_fast  16      17
reorder SRAM write                           clk_fast  17      18
=========================================== ========= ======= =======

Scan
----

Flops are replaced by scan flops after the floorplan and stitched by
location after the first global placement. A chain holds at most 1,000
flops and never mixes the core group (``clk_fast``, ``clk_div2``,
``clk_div4``), a ``lnk_clk`` or ``pclk``. The clock generator's phase
counter, its ``fast_enable`` register and the core reset register, which
holds the counter, stay off the chains, as do the reset synchronisers'
asynchronous flops, and no chain ends on a synchroniser's
first stage. A partition has ten chains (``scan_in[9:0]``): two for each
link's ``lnk_clk`` flops (a FIFO of 24 words alone holds 1,224) and six for
its core group. The top has 58: the
partitions' forty, passed through at ``scan_in[10p +: 10]``, seventeen for
its own core group of about 15,200 flops and one for ``pclk``. In shift mode ``test_mode`` and
``scan_en`` are 1, every clock port runs at 100 MHz and every gate ahead of
a scanned register is open (the matched gates and the partitions' bank
gates). The SRAM gates follow their enables, since no SRAM is scanned. A shift leaves every register but these three undefined, so functional operation after a shift starts with
every reset (``rst_n``, ``presetn`` and each ``lnk_rst_n``).

Protocol models
---------------

The watermark protocol, the reorder buffer's pipeline and the array link's
credits are checked in Murphi (``make model``). The message model has two
links on the two inputs of one switch, whose two outputs each end in a
reorder buffer. Stamps run modulo 8 with the half-range compare, and the run
starts at stamp 7, so it wraps. Links send up to stamp 1, and the window has two slots of one copy
each, so early and full drops both happen. Link 0 starts the run before,
inside or one stamp after START_STAMP, and link 1 before or inside it, or is
disabled. Link 0 can lose a word at a full FIFO, send a corrupted word or
repeat its last end-of-event word, at most twice in a run. The model checks
the following:

* A flit that a state does not expect is an error, such as a watermark that
  is not newer than the stored one, or a copy dropped as late or closed.
* Ownership and data. Each drained stamp has at most the copies that were
  sent to that output, and exactly those unless it is flagged.
* Order. A copy never meets a watermark of its own link at or past its stamp.
* Incomplete flag. A stamp from which a copy was lost, or whose words a link
  missed before it joined, drains flagged.
* Deadlock. Once the links are done, every stamp that all enabled links
  closed has drained at both outputs.

The pipeline model runs the write side on ``clk_fast`` and the drain on
every second edge, with the slot counts, the lap count, the registered read
index, both copies of D, W and the horizon, two slots of two copies and at
most five copies, the fewest that fill a lap. It checks that no address is
read and written on one edge, that no lap copy overwrites an unread entry,
that no copy is freed or lost unread, read twice or read ahead of an earlier
copy of its stamp, that each end-of-event slot carries the count of copies
written and the flag for any drop, and that the drain never idles while D
is closed. Cover points show that it reaches a lap write behind the read
index, one on the edge the write side moves, one into the last entry read,
and both lap drops (ahead of the drain and with the lap full).

The message and pipeline models leave out copy B, link resets and
rejoining, the stall guard, RUN falling and rising again, the counters and
the array link. Faults on both links at once are not explored, and the
switch input buffers hold one entry, so that the message model ends within
five minutes (12.3 million states in 207 s on two threads).

The message model found two gaps in the first stamp checker rules, both now
in the rules above: a malformed word, and a stale word behind lost words,
left the next stamp unflagged although a hit of it could be gone. Its
counterexamples give four bench cases, which the bench does not carry yet:

* a lost hit of S + 1 just after the end-of-event word of S, followed by a
  repeat of that end-of-event word: STAMP_ERRORS is 1 and S + 1 drains
  flagged at every output;
* the end-of-event word of S and a hit of S + 1 arrive malformed, then the
  rest of S + 1: MALFORMED is 2, and S and S + 1 drain flagged;
* a link repeats the end-of-event word of START_STAMP - 1 after RUN is set,
  having sent part of START_STAMP while stopped: the join is clean and
  START_STAMP is not flagged (the limitation above);
* copies of D + 8 on consecutive cycles around the drain's move from D to
  D + 1: COPIES plus EARLY equals the copies sent, and D + 8 drains with
  exactly the copies written.

The credit link model has one output's counter and slot queue, a drain that
queues eight slots, and an array of two entries that returns a credit for
each entry it frees. Besides that the array may return up to five credits it
does not owe, idle or during traffic, and it may keep to its rule from any
point on. The counter is 2 bits wide, because only its top value and the
rule there matter, and five surplus credits are more than it can hold. The
model checks that the counter always equals the credits it took less the
beats, so it never wraps, and through deadlock detection that every slot
leaves. Cover points show a credit dropped at the top, a credit and a beat
at the top, surplus credits while idle and during traffic, and a beat that
finds the array's buffer full. With the counter of release 1.1 it fails on
both checks, and ``make model`` runs the two failing copies in
``tests/cases/model`` and expects exactly those errors. The Python model
runs the same link edge by edge with the 8-bit counter (``make model-test``).

Sizes
-----

The partition's sizing parameter is ``FIFO_DEPTH`` (12 to 24 accepted). The
first synthesis at depth 16 gave 18,200 cells, so the depth was set to 24,
which comes nearest the estimate of 25,000. The top has no sizing parameter.
Its own logic is what the plan puts there, and it came out three times the
first estimate, mostly because each of the eight top switches holds about
600 flops of input buffers and output registers and each reorder buffer
about 960 (counters, drain queue, array registers and slot state). So the
planned sizes are corrected to the synthesized ones:

============== ================ ========= =========== ===========
level          first estimate   cells     registers   corrected
============== ================ ========= =========== ===========
sfh_ingress    25,000           21,378    5,833       21,400
sainfoin_hd    19,000           60,703    13,677      60,700
whole block    119,000          146,215               146,300
============== ================ ========= =========== ===========

Counts are logic cells (buffers and ties aside) from synthesis at the slow
corner with every register kept, at commit ``ef9b633``, before scan
insertion. The whole block counts four partitions. The repeater stage and
the top's reset and configuration copies, added later, bring the top's
registers to about 15,200. At RTL freeze (commit ``202f4dd``) synthesis
gives 21,461 cells for the partition and 63,918 for the top, with 15,301
registers. The second full pass, with the same RTL, new partition
constraints and the partition's timing views on extracted wires, gives
21,401 and 65,018 cells.

The link FIFO words and pair buffer entries are now clocked through gates
of their own, in place of the hold multiplexers that kept their value
(section Clocking), and OVERFLOW keeps only a three-bit Gray count on each
link clock. Synthesis of the current RTL (commit ``f74f8fa``) gives 14,344
cells for the partition, with 5,674 registers, and 66,354 for the top, with
15,437. The FIFO depth is already the largest accepted, so the partition's
planned size is corrected to 14,300 cells, and the whole block's to about
123,700.

Floorplan
---------

The partitions stand in a row on the south edge, P0 at the west, each under
its own two links' pins. Above them run a horizontal channel, the row of
sixteen SRAMs and a north strip for the array-link logic. Over partition p
stand the lookup SRAMs of links 2p and 2p+1, right above the partition's
lookup pins, and the reorder SRAMs of outputs 2p and 2p+1. SRAMs are R0 or
MY, so their M4 pins face a channel. Stage-2 switches sit over the gaps
between partitions 0 and 1 and between 2 and 3, the stage-3 switches and
the repeaters at the middle of the horizontal channel. Clocks, APB and test
enter west and the array link leaves north.

Every top channel is at most 10 um, so the width follows from the SRAM row
and the partitions rather than from the cell area. Sixteen SRAMs take
200.64 um and seventeen channels of 9.94 um make the die 369.36 um wide.
Four partitions and five gaps of at most 10 um then need a partition about
80 um wide (79.92 um), and its height follows from its cell area at 62%
(77.22 um). The height of the die is the partition, the channel, the lookup
SRAM and the north strip. The north strip borders the die edge rather than
two macros, so it is no channel, and it takes what the top's own cells need
at 56% of the free area. With the strip held at 10 um as well, the top's
cells filled 64% of the free area, the reorder buffers spread along the
channels and 16% of the die was over global-route capacity (``runs/``). The
top's cells grew by 31% over synthesis up to global routing, so the strip
is sized for 56% at that stage. The top's 13,357 um2 of cells (10,196 um2
from synthesis with 31% growth) at 56% need 23,852 um2 of free area, which
a strip of 21.49 um gives on a die of 369.36 x 152.82 um (``flow/README.rst``
derives the numbers). This is the outline at RTL freeze. The routed levels
fill 63.6% of the partition's core and 54.9% of the top's free area
(``runs/first_full_pass.rst``). In the second full pass the top's
synthesis gave 10,292 um2 of cells with scan flops (13,482 um2 with the
growth), so the strip came to 22.03 um and the die to 369.36 x 153.36 um
(56,644.9 um2), and the routed levels fill 64.5% and 53.4%
(``runs/second_full_pass.rst``).

The gated partition needs less area, 3,075 um2 of cells with scan flops
against 3,606 with hold multiplexers. Its allowance for the tree and repair
is 7%, since the gates bring branches of their own, and with OVERFLOW on
``clk_div4`` the partition comes to 79.92 x 66.96 um. The top's cells grew
28.0% and 24.6% from synthesis to the routed layout in runs S and T, so the
north strip allows 28%. The die is then 369.36 x 144.18 um (53,253.3 um2),
and the routed levels fill 64.7% of the partition's core and 55.0% of the
top's free area (run T, ``runs/release_1.5.rst``).

======================= ============== ================
item                    partition      top
======================= ============== ================
die (um)                79.92 x 77.22  369.36 x 152.82
die area (um2)          6,171.4        56,445.6
utilization target      62%            56% of free area
routed utilization      63.6%          54.9%
top routing layer       M5             M7
======================= ============== ================

The partition's supply pins are its M5 straps. The top's grid has M6 and M7
straps, with M5 straps where it must reach the SRAMs' M4 supply pins. The
static IR drop limit of 3% per rail is shared as 1% in the partition and 2%
at the top, since the drops add.

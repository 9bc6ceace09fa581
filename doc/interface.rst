Sainfoin-HD interface
=====================

``sainfoin_hd`` takes hit words from eight links, is configured and read
over APB, and hands each of its eight outputs to the track-engine array over
a credit link on the forwarded ``clk_div4``. The four ``sfh_ingress``
partitions meet the top at the lookup, network and configuration ports given
at the end. Formats and the behaviour behind them are in the specification.

Top-level ports
---------------

======================= ===== ============ =========== ==============================================
port                    dir   width        clock       meaning
======================= ===== ============ =========== ==============================================
clk_fast                in    1                        1.125 GHz from the chip PLL
rst_n                   in    1            async       core reset, active low
lnk_clk{k}, k = 0..7    in    1                        link clock, 312.5 MHz
lnk_rst_n{k}            in    1            async       link reset, active low
rx{k}_valid             in    1            lnk_clk{k}  word valid, with no ready
rx{k}_data              in    64           lnk_clk{k}  link word (bits 13:0 are not stored)
arr{j}_valid, j = 0..7  out   2            clk_div4    slot 0 (bit 0) and slot 1 valid
arr{j}_eoe              out   2            clk_div4    slot is an end-of-event slot
arr{j}_data             out   128          clk_div4    slot 0 in 63:0, slot 1 in 127:64
arr{j}_credit           in    1            clk_div4    one credit per cycle at 1
arr_clk                 out   1                        ``clk_div4``, forwarded from its clock gate
arr_phase               out   1            clk_div4    toggles each ``clk_div4`` cycle out of reset
arr_ready               out   1            clk_div4    1 once the core is out of reset
pclk                    in    1                        APB clock, 100 MHz
presetn                 in    1            async       APB reset, active low
apb_paddr               in    16           pclk        byte address
apb_psel                in    1            pclk
apb_penable             in    1            pclk
apb_pwrite              in    1            pclk
apb_pwdata              in    32           pclk
apb_prdata              out   32           pclk        0 for writes and for refused accesses
apb_pready              out   1            pclk        1 for one cycle per access
apb_pslverr             out   1            pclk
test_mode               in    1                        1 in scan modes, 0 in functional mode
scan_en                 in    1                        1 while shifting, 0 in functional mode
scan_in                 in    SCAN_CHAINS              chain inputs (``SCAN_CHAINS`` = 58)
scan_out                out   SCAN_CHAINS              chain outputs
======================= ===== ============ =========== ==============================================

``arr_clk`` is ``clk_div4`` itself, so the array sees every edge of the
divided clock. The phase counter that gates ``clk_div2`` and ``clk_div4`` is
held at 0 while the core reset is asserted and while ``scan_en`` is 1. In
that time ``clk_div2``, ``clk_div4`` and ``arr_clk`` pulse on every
``clk_fast`` edge, so they run at the ``clk_fast`` rate. Every register on them
is then in reset or shifting. ``arr_ready`` is 0 in the core reset only, and
stays 1 with ``scan_en`` alone. Note that ``scan_en``
does this even with ``test_mode`` at 0, so it must stay 0 in functional mode.
The core reset forces the counter to 0 on the second ``clk_fast`` edge after
``rst_n`` falls, so the ``clk_div4`` period in progress at that edge lasts 2,
3 or 4 ``clk_fast`` edges before the clocks pulse on every edge.
After either ends, ``clk_div2`` and ``clk_div4`` rise together on the first
``clk_fast`` edge and every fourth edge after it.

Register map
------------

Addresses are byte addresses, and every register is 32 bits and word aligned.

=============== ============ ====== ==============================================
address         name         access meaning
=============== ============ ====== ==============================================
0x0000          ID           R      0x5346_4844
0x0004          CTRL         RW     bit 0 RUN
0x0008          LINK_EN      RW*    bits 7:0, one per link
0x000C          START_STAMP  RW*    bits 11:0
0x0010          STATUS       R      bits 7:0 stall of output j (sticky, cleared when RUN is set), bit 8 RUN
0x0100 + 0x20k  link k       see    eight registers of link k, below
0x0200 + 0x20j  output j     see    eight counters of output j, below
0x4000 + 0x800t table t      RW*    entry e at + 8e: bits 31:0 at + 0, bits 63:32 at + 4
=============== ============ ====== ==============================================

Bits above a register's fields read as 0 and are ignored on writes. A write
to a read-only register (ID, STATUS) has no effect and no error. A read of an
unmapped address returns 0 and a write to one has no effect, both without
error. The unmapped space is 0x0014 to 0x00FC, 0x0300 to 0x3FFC and 0x8000 to
0xFFFC. An address with bits 1:0 not 00 is treated as unmapped wherever it
lies, so it never ends with PSLVERR, even in the table space while RUN is 1.

RW* can be written only while RUN is 0. A write while RUN is 1 ends with
PSLVERR and has no effect. RW* registers other than the tables can always be
read. A table can be read or written only while RUN is 0, and either access
while RUN is 1 ends with PSLVERR and does not reach the SRAM.

Link registers (offset from 0x0100 + 0x20k):

====== ============ ====== ===================== ==================================================
offset name         access clock                 counts
====== ============ ====== ===================== ==================================================
0x00   OVERFLOW     RC     clk_div4              words dropped because the FIFO was full
0x04   HITS         RC     clk_div2              hits accepted by the stamp checker
0x08   EOE          RC     clk_div2              end-of-event words accepted
0x0C   MALFORMED    RC     clk_div2              malformed words dropped
0x10   STAMP_ERRORS RC     clk_div2              words dropped as not newer than the last end-of-event
0x14   NO_ROUTE     RC     clk_div2              hits with no route
0x18   DISCARDED    RC     clk_div2              words discarded while stopped, disabled or not joined
0x1C   BIN          RW*    clk_div4              offset 15:0, shift 19:16
====== ============ ====== ===================== ==================================================

BIN takes every shift value from 0 to 15. A shift above 8 is not needed,
and it gives bins below 128 without clamping.

Output counters (offset from 0x0200 + 0x20j):

====== ============ ====== ===================== ==================================================
offset name         access clock                 counts
====== ============ ====== ===================== ==================================================
0x00   COPIES       RC     clk_fast              copies written to the reorder SRAM
0x04   LATE         RC     clk_fast              copies dropped as late
0x08   EARLY        RC     clk_fast              copies dropped as early, or while stalled
0x0C   CLOSED       RC     clk_fast              copies dropped for a closed slot
0x10   FULL         RC     clk_fast              copies dropped for a full slot
0x14   STAMPS       RC     clk_div2              stamps drained
0x18   INCOMPLETE   RC     clk_div2              stamps drained with the incomplete flag
0x1C   BEATS        RC     clk_div4              array beats sent
====== ============ ====== ===================== ==================================================

RC: a read returns the count, and a write with any data clears it and
returns 0. Counters are 32 bits and saturate at 0xFFFF_FFFF. They are cleared
by the core reset and by a write, never by RUN or by a link reset. No
counter counts while the logic behind it is in reset.

Tables. A write to the low half of an entry (+ 0) goes into a staging
register and does not reach the SRAM. A write to the high half (+ 4) writes
the whole entry in one SRAM cycle, with the staging register as its low half.
There is one staging register for all eight tables, so the high-half write
takes the low half written last, to whatever entry or table. For example, to
load entry 17 of table 3 we write 0x4000 + 0x1800 + 0x88 = 0x5888 with bits
31:0 and then 0x588C with bits 63:32. Each half read is its own SRAM read.
The staging register is cleared only by the core reset.

APB access
----------

The APB slave runs on ``pclk`` and the register engine on ``clk_div4``. They
talk over a four-phase request and acknowledge handshake, with address,
direction and write data held in registers while the request is up. The
slave raises the request in the setup phase and holds PREADY low until the
acknowledge comes back through its synchroniser, so every access has wait
states. The engine takes an access through four ``clk_div4`` edges, which the
timing below refers to:

====== =================================================================================
edge   what happens
====== =================================================================================
C0     the synchronised request is seen, address, direction and data are captured
C1     the access is decided, RUN, LINK_EN, START_STAMP and the staging register are
       written, a refused access goes no further, and the one-cycle strobes to
       partitions, counters and tables rise (high from C1 to C2)
C2     counters and partition registers are sampled for a read (a table is read on
       the ``clk_div2`` edge between C1 and C2)
C3     the answer is registered and the acknowledge rises
====== =================================================================================

The acknowledge stays up until the engine sees the request fall. If the
request falls before C3, the access is dropped, and it has had its effect only
if it had passed C1.

With ``pclk`` at 100 MHz and ``clk_fast`` at 1.125 GHz, an access took 7 or
8 ``pclk`` cycles in the simulator, setup phase included, for reads and writes
alike, when an idle cycle separated it from the one before. The spread comes
from the two synchronisers. Back to back, with the next setup phase on the
edge after the access phase, 7 to 9 cycles, and about a third of the accesses
took 9, because the slave starts a new request only once it has seen the
previous acknowledge fall. Back-to-back accesses had their C1 edges 20 to 25
``clk_div4`` cycles apart (71 to 89 ns), and accesses with an idle cycle
between them 22 to 25 (78 to 89 ns). Whatever the ``pclk`` rate, the engine's own
synchronisers keep successive C1 edges at least seven ``clk_div4`` cycles
apart. An access refused because the core is in reset
takes 3 ``pclk`` cycles (one wait state).

PSLVERR cases. PRDATA is 0 whenever PSLVERR is 1.

=========================================================== =========================
access                                                      outcome
=========================================================== =========================
write to LINK_EN, START_STAMP or a BIN register, RUN = 1    PSLVERR, no effect
read or write of a table, RUN = 1                           PSLVERR, no SRAM access
any access while the core is in reset                       PSLVERR, no effect
access waiting for its acknowledge when a core reset comes  PSLVERR, or its answer if
                                                            the acknowledge came first
unmapped or unaligned address, any RUN                      no error, read 0
write to ID or STATUS                                       no error, no effect
=========================================================== =========================

Array link
----------

Each output j drains its stamps in order, starting at START_STAMP. Every
stamp gives its copies and then exactly one end-of-event slot, which carries
the stamp, the incomplete flag and the copy count. A stamp with no copies
still gives its end-of-event slot, with a count of 0. The drain produces at
most one slot per ``clk_div2`` cycle, and the link carries up to two slots per
``clk_div4`` beat.

The outputs change just after a rising edge of ``arr_clk`` and the array
samples them on the next rising edge. ``arr{j}_credit`` is sampled on the
rising edges of ``clk_div4``. Within a beat:

* Slot 0 (``arr{j}_data[63:0]``) is the older slot in drain order, and slot 1
  follows it directly.
* A half-full beat has ``arr{j}_valid`` = 01. Slot 1 then holds stale data,
  with ``arr{j}_eoe[1]`` = 0.
* ``arr{j}_valid`` = 10 never occurs.
* Either slot can be an end-of-event slot, so one beat can close stamp s in
  slot 0 and carry the first copy of s + 1 in slot 1, or close two stamps.

Outside a beat ``arr{j}_valid`` and ``arr{j}_eoe`` are 0 and
``arr{j}_data`` keeps its last value, through the core reset too, except once
as the core reset begins. After power-up it holds whatever its flops came up
with.

Credits. The credit counter of each output is 8 bits. It is 0 after the core
reset, rises by one on each ``clk_div4`` edge at which ``arr{j}_credit`` is 1,
and falls by one for each beat. A beat is launched only on an edge before
which the counter was above 0, so no beat goes out without a credit. A
credit and a beat on the same edge leave the counter as it was. A credit that
arrives while the counter is 0 allows a beat from the next edge on. Credits are
not touched by RUN.

The array must never have more than 255 credits outstanding, that is
returned to the output and not yet spent on a beat. The counter holds at 255.
A credit that arrives at 255 on an edge without a beat is dropped, while a
credit and a beat on the same edge leave it at 255 as at any other count. An
array that breaks the rule, for example through a glitch on
``arr{j}_credit``, therefore loses its surplus credits, and the output goes
on sending. The output then holds 255 credits at most, whatever the array has
counted, so the array gets at most 255 beats after its last credit before it
must return credits again.

``arr_ready`` and ``arr_phase`` are 0 in reset. Both rise on the same
``clk_div4`` edge, the first one after the core leaves reset, and
``arr_phase`` toggles on every edge after it. Credits are counted from that
edge on, including the edge itself, and ignored before it. The array is
expected to return one credit per free entry once it has seen ``arr_ready``
at 1, and to take its own credits as lost when ``arr_ready`` falls.

Latency. With every clock at its rated frequency and no contention, a
stamp's end-of-event slot reaches the array 33.7 to 37.4 ns after the
``lnk_clk{k}`` edge that samples the stamp's last end-of-event word, over all
links, when the stamp has no copies. The time runs up to the ``arr_clk`` edge
at which the array samples the beat, the one after the edge that launches
it. The range is one ``clk_div4`` period wide and comes from where the
``lnk_clk{k}`` edge falls against ``clk_div2`` and ``clk_div4``, so it holds at
every phase, and a synchroniser that goes metastable moves the slot within
it. The stamp's copies go out first, one per ``clk_div2`` cycle, and with
nine copies per output and stamp the slot came 49.8 to 53.9 ns after that
edge. Both ranges are from the simulator, over 39 stamps at each output and
300 random sets of link clock phases.

Run control
-----------

RUN is bit 0 of CTRL. It goes from the register engine to every level
directly and each level registers it in its own clocks.

Setting RUN. LINK_EN, START_STAMP and the BIN registers are sampled by the
partitions through one register in each clock domain, and the stage-1 switch
adds one more before it loads its watermarks. They must therefore be written
at least two ``clk_div4`` cycles before RUN is set. Separate APB accesses
decide at least seven ``clk_div4`` cycles apart, so any sequence of APB
writes meets this. Setting RUN clears every output's slots, horizon and stall bit,
and every link rejoins as the specification describes. Writing 1 to CTRL
while RUN is already 1 changes nothing. A run with LINK_EN at 0 closes no
stamp, and every link discards its words (DISCARDED).

Clearing RUN takes effect at C1 of the write to CTRL.

* The lookup SRAMs switch to table accesses on the next ``clk_div2`` edge.
  A word that passed the stamp checker but had not been looked up (at most
  five per link) gets no lookup, and its hit is replicated from the SRAM's
  last output. Those hits are counted in HITS, and NO_ROUTE for them depends
  on that stale entry.
* One ``clk_fast`` cycle after C1 every switch starts to retire its input
  heads without sending them, so these copies and any copies and watermarks
  in the network are dropped without a count.
* The link FIFOs go on reading one word per ``clk_div2`` cycle and discard
  the words (DISCARDED).
* The reorder buffers ignore network flits and count nothing. The drain
  makes its last decision on the first ``clk_div2`` edge after C1. At most one
  more beat goes out, on C2, and the slots still queued are dropped.
* STATUS keeps its stall bits until RUN is set again.

Collisions
----------

Order of copies. Stamps leave each output in order, and every stamp is
closed by its end-of-event slot before the next stamp starts. Within one
stamp the order of copies from different links is free, because it is set by
arbitration in the network. Copies of one link to one output keep the order
of the link, and copy A of a hit comes before its copy B. A checker should
compare the copies of one stamp as a set per link, in link order.

=================================== ========================================== ==========================================================
resource                            requests that meet                         outcome
=================================== ========================================== ==========================================================
lookup SRAM of link k               lookup and APB table access                cannot meet, because RUN gives the SRAM to lookups (1)
                                                                               or to table accesses (0) on every ``clk_div2`` edge
table staging register              low-half writes to different entries       the last one is used by the next high-half write
link or output counter              clear and count event on the same edge     the clear wins and the event is lost
link or output counter              read sample and event on the same edge     the read returns the count before the event
counter, read then clear            two APB accesses                           no atomic read-and-clear, so events between them are lost
RW* register or table               write while RUN = 1                        PSLVERR, no effect
array credit counter of output j    credit and beat on the same edge           both apply, the count is unchanged
array credit counter of output j    credit at 255 on an edge without a beat    the credit is dropped and the count stays at 255
reorder SRAM of output j            copy write and drain read                  never on one address, since writes go to open stamps and
                                                                               reads to closed ones (checked by an assertion in ``sfh_rob``)
APB request                         access and core reset                      PSLVERR, see Resets
APB request                         access and APB reset                       dropped, see Resets
=================================== ========================================== ==========================================================

Counter clear and read timing, with C0 to C3 the engine edges of the access:

================================= =========== ============================================== =======================
counters                          clock       edges on which a clear is applied              a read samples
================================= =========== ============================================== =======================
COPIES, LATE, EARLY, CLOSED, FULL clk_fast    the four ``clk_fast`` edges after C1, up to C2 the count before C2
STAMPS, INCOMPLETE                clk_div2    the ``clk_div2`` edge after C1, and C2         the count before C2
BEATS                             clk_div4    C2                                             the count before C2
HITS to DISCARDED                 clk_div2    the ``clk_div2`` edge after C2, and C3         the count before C2
OVERFLOW                          clk_div4    C3                                             the count before C2
================================= =========== ============================================== =======================

OVERFLOW is kept on ``clk_div4`` like BEATS, so its clear and its reads need
no ``lnk_clk{k}``. The link side counts dropped words in a three-bit Gray code
on ``lnk_clk{k}``, which steps on the edge that drops the word and changes in
one bit per edge at most. It crosses through a two-flop synchroniser, and
``clk_div4`` adds the steps it sees to OVERFLOW on the third ``clk_div4`` edge
after the drop (the fourth if the synchroniser's first stage goes
metastable), 7.1 to 14.2 ns later. A word dropped before C0 of a write to
OVERFLOW is cleared with the count, one dropped after C1 is counted after
the clear, and one dropped in between can be either. Any read whose C2 comes
after the write's C3 returns the cleared value, with the words dropped since,
so every read that follows the write on APB sees the clear. The other link
counters are first 0 after the ``clk_div2`` edge that follows C2, as in the
table.

Resets
------

There are three reset domains. The core reset covers ``clk_fast``,
``clk_div2`` and ``clk_div4`` together, a link reset covers one link's FIFO
and stamp checker, and the APB reset covers the APB slave. Each can be
asserted alone, and no port takes a transfer while the logic behind it is in
reset.

========================== ================================ ===================================== ===========================
port                       during ``rst_n``                 during ``lnk_rst_n{k}``               during ``presetn``
========================== ================================ ===================================== ===========================
rx{k}                      words dropped, not counted       link k words dropped, not counted,    taken
                                                            other links taken
APB                        PSLVERR, no effect               served                                PREADY held at 0
arr{j}_valid, eoe, data    valid, eoe 0; data can change    go on                                 go on
                           once, on the third or fourth
                           ``clk_fast`` edge after
                           ``rst_n`` falls
arr{j}_credit              ignored, counter held at 0       counted                               counted
arr_ready, arr_phase       0                                go on                                 go on
arr_clk                    runs at the ``clk_fast`` rate    runs                                  runs
========================== ================================ ===================================== ===========================

Core reset (``rst_n``). It is synchronised to ``clk_fast`` and registered once
more. The result, ``core_rst_n``, falls on the first ``clk_fast`` edge after
``rst_n`` falls and rises on the third edge after ``rst_n`` rises. Every level
registers it once per domain, so all domains leave reset on the next edge,
which is a ``clk_div4`` edge. It clears the configuration (RUN = 0), the
counters, the network, the reorder buffers and the staging register. The
lookup tables keep their contents. The link FIFOs are held on both sides,
their write sides through a synchroniser into each ``lnk_clk{k}`` that
asserts at once. The read side leaves reset two ``clk_div2`` edges after the
core once it has seen the write pointer cleared, and the write side waits
for the read side through another synchroniser. The first word taken is the
one on the fifth ``lnk_clk{k}`` edge after the partition's ``clk_fast`` copy
of ``core_rst_n`` rises, one ``clk_fast`` cycle after ``core_rst_n`` (one edge
more if a synchroniser goes metastable). OVERFLOW is cleared with the other counters,
whether ``lnk_clk{k}`` runs or not. Its link side clears the Gray count one bit
per edge in the three ``lnk_clk{k}`` edges after the write side's synchroniser
releases, and OVERFLOW counts the words dropped from the next edge on, the
sixth after the ``clk_fast`` copy rises. A link whose clock is stopped reads 0
and counts again once its clock has run for those edges.
The APB side learns of the reset through a synchroniser. It acts on it from
the third ``pclk`` edge after ``core_rst_n`` falls and answers PSLVERR until
four ``pclk`` edges after it rises. An access whose setup phase is on the
first edge after the fall ends with PSLVERR on the fifth. An access already
waiting for its acknowledge also ends with PSLVERR, unless the acknowledge
reached the slave before the reset did. It then ends without PSLVERR and with
its answer, because the engine's response registers keep their values
through the core reset. So an access in the first cycle after ``rst_n`` rises ends
with PSLVERR without effect, and the first accesses that are served find
every register at its reset value. After the core reset, the engine waits to
see the request low before it serves one, so no access is replayed.

Link reset (``lnk_rst_n{k}``). It asserts at once on both sides of link k's
FIFO, through a synchroniser into ``lnk_clk{k}`` for the write side and one
into ``clk_div2`` for the read side and the stamp checker. The read side
leaves reset once two ``clk_div2`` edges have passed after ``lnk_rst_n{k}``
rises and it has seen the write pointer cleared, which takes a
``lnk_clk{k}`` edge during the reset. The write side waits for the read side,
so words are dropped and not counted (not in OVERFLOW either) up to the
fifth or sixth ``lnk_clk{k}`` edge after ``lnk_rst_n{k}`` rises, and the
first word taken is the one on that edge (one edge later if a synchroniser
goes metastable). A link whose clock is stopped keeps its write side in
reset and takes no word until the clock runs again. The link's counters keep their values.
The link rejoins at its first end-of-event word as the specification
describes, and that word is counted in EOE. Until then the outputs close no
stamp past the link's last watermark. A rejoin at a stamp older than that
watermark leaves the watermark where it was. Other links, APB and the array
link go on.

APB reset (``presetn``). It is synchronised into ``pclk`` and releases two
``pclk`` edges after ``presetn`` rises. Meanwhile PREADY is 0, and an access
in flight is abandoned with its request dropped. The engine drops it if it
had not reached C1, and otherwise its effect stays and its answer is lost.
Core state is kept. After the release the slave waits to see the
acknowledge low before it raises a new request, so an access in the first
cycle after ``presetn`` rises is served normally, with a few more wait
states.

The unit bench of the register path runs each reset alone after an odd and
an even number of accesses, with an access in the first ``pclk`` cycle after
the release, and a core reset and an APB reset in the middle of an access.
The ingress bench runs a link reset alone during a run.

Ingress partition ports
-----------------------

Partition p (``u_part0`` to ``u_part3``) serves links 2p and 2p+1 as its
links 0 and 1. Its ports, in the order of ``sfh_ingress``:

====================== ===== ====== =========== =====================================================
port                   dir   width  clock       meaning
====================== ===== ====== =========== =====================================================
clk_fast               in    1                  gated ``clk_fast`` from the top's clock generator
clk_div2               in    1                  ``clk_div2`` from the top's clock generator
clk_div4               in    1                  ``clk_div4`` from the top's clock generator
rst_n                  in    1      clk_fast    ``core_rst_n``, synchronous, registered once per domain
lnk_clk{i}, i = 0, 1   in    1                  clock of link 2p + i
lnk_rst_n{i}           in    1      async       reset of link 2p + i, as at the top
rx{i}_valid            in    1      lnk_clk{i}  as at the top
rx{i}_data             in    64     lnk_clk{i}  as at the top
lut{i}_req             out   1      clk_div2    registered, 1 for each hit accepted by the checker
lut{i}_addr            out   8      clk_div2    registered bin, the SRAM address
lut{i}_rdata           in    64     clk_div2    SRAM output, registered on the edge after the read edge
net{h}_valid, h = 0, 1 out   1      clk_fast    stage-1 output h valid (registered)
net{h}_kind            out   1      clk_fast    0 copy, 1 watermark
net{h}_mask            out   4      clk_fast    bit i is output 4h + i
net{h}_data            out   64     clk_fast    copy or watermark
net{h}_credit          in    1      clk_fast    one credit per cycle at 1, registered at the port
cfg_addr               in    6      clk_div4    register select, below
cfg_wr                 in    1      clk_div4    one-cycle write strobe
cfg_rd                 in    1      clk_div4    one-cycle read strobe
cfg_wdata              in    32     clk_div4    write data (bits 19:0 used)
cfg_rdata              out   32     clk_div4    registered read data
cfg_run                in    1      clk_div4    RUN
cfg_start_stamp        in    12     clk_div4    START_STAMP
cfg_link_en            in    2      clk_div4    LINK_EN bits 2p+1 and 2p
test_mode              in    1                  not used in the RTL
scan_en                in    1                  scan enable of the stitched flops
scan_in                in    10                 chain inputs
scan_out               out   10                 chain outputs
====================== ===== ====== =========== =====================================================

Configuration bus. The top decodes link registers to partition p =
``apb_paddr[7:6]`` and sends ``cfg_addr`` = {00, ``apb_paddr[5]``,
``apb_paddr[4:2]``}, where bit 3 is the link within the partition and bits
2:0 are the register offset divided by 4. ``cfg_wr`` and ``cfg_rd`` are one
``clk_div4`` cycle long (C1 to C2) and go only to the partition addressed.
``cfg_addr`` and ``cfg_wdata`` are held from C0 of the access until C0 of the
next one. The partition takes a write on C2. BIN takes bits 19:0, and a
write to a counter clears it as described above. ``cfg_rdata`` is
registered on C2, the edge that ends ``cfg_rd``, so it is valid in the
following ``clk_div4`` cycle, and it holds until the next read. A
``cfg_addr`` with bits 5:4 not 00 reads 0 and writes nothing.

Lookup interface. ``lut{i}_req`` and ``lut{i}_addr`` leave registers on
``clk_div2``. The top's SRAM is read on the next ``clk_div2`` edge, and the
partition registers ``lut{i}_rdata`` on the edge after that, together with
the word's other fields. It registers ``lut{i}_rdata`` on every edge and uses
it only for the word that asked. End-of-event words make no request. The SRAM
serves lookups only while RUN is 1.

Network outputs. ``net{h}`` carries output half h of the stage-1 switch,
which is outputs 0 to 3 for h = 0 and outputs 4 to 7 for h = 1. The outputs are registers.
``net{h}_kind``, ``mask`` and ``data`` keep their last value while
``net{h}_valid`` is 0. The switch starts with three credits per output after
reset, one per entry of the stage-2 input buffer. It sends only with a
credit, and it can spend a credit in the ``clk_fast`` cycle after the one in
which ``net{h}_credit`` is 1, because of the port register.

Scan. ``scan_out`` is tied to 0 in the RTL, and ``scan_in``, ``scan_en`` and
``test_mode`` drive nothing there. The flow replaces the flops by scan flops
and stitches the ten chains, which rewires these ports.

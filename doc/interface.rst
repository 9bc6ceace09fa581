Sainfoin-HD interface
=====================

This page gives what is seen at the ports and registers of ``sainfoin_hd``
and of its partition ``sfh_ingress``, and the outcome wherever two requests
can meet on one address or resource. Formats and the behaviour behind them
are in the specification.

Top-level ports
---------------

======================= ===== ======= =========== ======================================
port                    dir   width   clock       meaning
======================= ===== ======= =========== ======================================
clk_fast                in    1                   1.125 GHz from the chip PLL
rst_n                   in    1       async       core reset, active low
lnk_clk{k}, k = 0..7    in    1                   link clock, 312.5 MHz
lnk_rst_n{k}            in    1       async       link reset, active low
rx{k}_valid             in    1       lnk_clk{k}  word valid; there is no ready
rx{k}_data              in    64      lnk_clk{k}  link word
arr{j}_valid, j = 0..7  out   2       clk_div4    slot 0 (bit 0) and slot 1 valid
arr{j}_eoe              out   2       clk_div4    slot is an end-of-event slot
arr{j}_data             out   128     clk_div4    slot 0 in 63:0, slot 1 in 127:64
arr{j}_credit           in    1       clk_div4    one credit per cycle at 1
arr_clk                 out   1                   clk_div4, forwarded
arr_phase               out   1       clk_div4    toggles each clk_div4 cycle
arr_ready               out   1       clk_div4    1 once the core is out of reset
pclk                    in    1                   APB clock, 100 MHz
presetn                 in    1       async       APB reset, active low
apb_paddr               in    16      pclk
apb_psel                in    1       pclk
apb_penable             in    1       pclk
apb_pwrite              in    1       pclk
apb_pwdata              in    32      pclk
apb_prdata              out   32      pclk
apb_pready              out   1       pclk
apb_pslverr             out   1       pclk
test_mode               in    1                   1 in scan modes
scan_en                 in    1                   1 while shifting
scan_in                 in    SCAN_CHAINS         chain inputs
scan_out                out   SCAN_CHAINS         chain outputs
======================= ===== ======= =========== ======================================

Register map
------------

Addresses are byte addresses; every register is 32 bits and word aligned.
A read of an unmapped address returns 0 and a write to one has no effect,
both without error.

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

RW* can be written only while RUN is 0; a write while RUN is 1 ends with
PSLVERR and has no effect. A table can be read or written only while RUN is
0; either access while RUN is 1 ends with PSLVERR. A write to the low half of
an entry is held in a staging register; a write to the high half writes the
whole entry, with the staging register as its low half.

Link registers (offset from 0x0100 + 0x20k):

====== ============ ====== ===================== ==================================================
offset name         access clock                 counts
====== ============ ====== ===================== ==================================================
0x00   OVERFLOW     RC     lnk_clk{k}            words dropped because the FIFO was full
0x04   HITS         RC     clk_div2              hits accepted by the stamp checker
0x08   EOE          RC     clk_div2              end-of-event words accepted
0x0C   MALFORMED    RC     clk_div2              malformed words dropped
0x10   STAMP_ERRORS RC     clk_div2              words dropped as not newer than the last end-of-event
0x14   NO_ROUTE     RC     clk_div2              hits with no route
0x18   DISCARDED    RC     clk_div2              words discarded while stopped, disabled or not joined
0x1C   BIN          RW*    clk_div4              offset 15:0, shift 19:16
====== ============ ====== ===================== ==================================================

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

RC: reads the count, and any write clears it. Counters are 32 bits and
saturate at 0xFFFF_FFFF.

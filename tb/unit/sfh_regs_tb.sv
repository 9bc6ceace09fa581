// Unit bench of the clock generator and the APB register path
module sfh_regs_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int FAST_HALF = 444;
  localparam int PCLK_HALF = 5000;
  localparam int SCAN_CHAINS = 58;

  // register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_LINK_EN = 16'h0008;
  localparam logic [15:0] ADDR_START_STAMP = 16'h000C;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_LINK = 16'h0100;
  localparam logic [15:0] ADDR_OUTPUT = 16'h0200;
  localparam logic [15:0] ADDR_TABLE = 16'h4000;

  // core and APB ports
  logic clk_fast = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic arr_clk;
  logic arr_phase;
  logic arr_ready;

  // links and array outputs, idle
  logic lnk_clk0 = 1'b0;
  logic lnk_rst_n0 = 1'b0;
  logic rx0_valid = 1'b0;
  logic [63:0] rx0_data = '0;
  logic [1:0] arr0_valid;
  logic [1:0] arr0_eoe;
  logic [127:0] arr0_data;
  logic arr0_credit = 1'b0;
  logic lnk_clk1 = 1'b0;
  logic lnk_rst_n1 = 1'b0;
  logic rx1_valid = 1'b0;
  logic [63:0] rx1_data = '0;
  logic [1:0] arr1_valid;
  logic [1:0] arr1_eoe;
  logic [127:0] arr1_data;
  logic arr1_credit = 1'b0;
  logic lnk_clk2 = 1'b0;
  logic lnk_rst_n2 = 1'b0;
  logic rx2_valid = 1'b0;
  logic [63:0] rx2_data = '0;
  logic [1:0] arr2_valid;
  logic [1:0] arr2_eoe;
  logic [127:0] arr2_data;
  logic arr2_credit = 1'b0;
  logic lnk_clk3 = 1'b0;
  logic lnk_rst_n3 = 1'b0;
  logic rx3_valid = 1'b0;
  logic [63:0] rx3_data = '0;
  logic [1:0] arr3_valid;
  logic [1:0] arr3_eoe;
  logic [127:0] arr3_data;
  logic arr3_credit = 1'b0;
  logic lnk_clk4 = 1'b0;
  logic lnk_rst_n4 = 1'b0;
  logic rx4_valid = 1'b0;
  logic [63:0] rx4_data = '0;
  logic [1:0] arr4_valid;
  logic [1:0] arr4_eoe;
  logic [127:0] arr4_data;
  logic arr4_credit = 1'b0;
  logic lnk_clk5 = 1'b0;
  logic lnk_rst_n5 = 1'b0;
  logic rx5_valid = 1'b0;
  logic [63:0] rx5_data = '0;
  logic [1:0] arr5_valid;
  logic [1:0] arr5_eoe;
  logic [127:0] arr5_data;
  logic arr5_credit = 1'b0;
  logic lnk_clk6 = 1'b0;
  logic lnk_rst_n6 = 1'b0;
  logic rx6_valid = 1'b0;
  logic [63:0] rx6_data = '0;
  logic [1:0] arr6_valid;
  logic [1:0] arr6_eoe;
  logic [127:0] arr6_data;
  logic arr6_credit = 1'b0;
  logic lnk_clk7 = 1'b0;
  logic lnk_rst_n7 = 1'b0;
  logic rx7_valid = 1'b0;
  logic [63:0] rx7_data = '0;
  logic [1:0] arr7_valid;
  logic [1:0] arr7_eoe;
  logic [127:0] arr7_data;
  logic arr7_credit = 1'b0;

  sainfoin_hd #(
    .SCAN_CHAINS(SCAN_CHAINS)
  ) dut (.*);

  // clk_fast at 1.125 GHz, or slower with +fast_half_ps=N
  int fast_half = FAST_HALF;

  initial begin
    void'($value$plusargs("fast_half_ps=%d", fast_half));
    forever begin
      #(fast_half);
      clk_fast = !clk_fast;
    end
  end

  always #(PCLK_HALF) pclk = !pclk;

  int errors = 0;

  function automatic void fail(string message);
    $display("FAIL at %0t ps: %s", $time, message);
    errors++;
  endfunction

  // strobes seen by the partitions, reorder buffers and SRAMs
  int cfg_wr_count [4];
  int cfg_rd_count [4];
  logic [5:0] cfg_addr_seen;
  logic [31:0] cfg_wdata_seen;
  int clear_count [8][8];
  int ram_cycles [8];

  always @(posedge dut.clk_div4) begin
    for (int p = 0; p < 4; p++) begin
      if (dut.cfg_wr[p]) begin
        cfg_wr_count[p]++;
        cfg_addr_seen = dut.cfg_addr;
        cfg_wdata_seen = dut.cfg_wdata;
      end
      if (dut.cfg_rd[p]) begin
        cfg_rd_count[p]++;
        cfg_addr_seen = dut.cfg_addr;
      end
    end
    for (int j = 0; j < 8; j++) begin
      for (int c = 0; c < 8; c++) begin
        if (dut.counter_clear[j][c]) begin
          clear_count[j][c]++;
        end
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_watch
    always @(posedge dut.clk_div2) begin
      if (dut.g_lut[k].u_lut_port.ram_enable) begin
        ram_cycles[k]++;
      end
    end
  end

  function automatic void clear_watch();
    for (int p = 0; p < 4; p++) begin
      cfg_wr_count[p] = 0;
      cfg_rd_count[p] = 0;
    end
    for (int j = 0; j < 8; j++) begin
      ram_cycles[j] = 0;
      for (int c = 0; c < 8; c++) begin
        clear_count[j][c] = 0;
      end
    end
  endfunction

  // APB master
  logic [31:0] read_data;
  logic slave_error;

  // Starts at once when begin_now is set, so that the setup phase can fall in
  // the same pclk cycle as a reset release.
  task automatic apb_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            input bit begin_now = 1'b0);
    int waits;
    if (!begin_now) begin
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > 100) begin
        fail($sformatf("access to %h never completed", addr));
        break;
      end
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    if (waits == 0) begin
      fail($sformatf("access to %h completed without a wait state", addr));
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] wdata, input bit error);
    apb_access(1'b1, addr, wdata);
    if (slave_error !== error) begin
      fail($sformatf("write %h to %h: PSLVERR %b, expected %b", wdata, addr, slave_error, error));
    end
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input bit error);
    apb_access(1'b0, addr, '0);
    if (slave_error !== error) begin
      fail($sformatf("read of %h: PSLVERR %b, expected %b", addr, slave_error, error));
    end else if (!error && read_data !== expected) begin
      fail($sformatf("read of %h: %h, expected %h", addr, read_data, expected));
    end
  endtask

  // Checks the gated clocks on the next count root edges: clk_fast on every
  // edge, clk_div2 on edges 1, 3, 5 and clk_div4 on edges 1, 5, 9.
  task automatic check_phase(input string label, input int count);
    for (int n = 1; n <= count; n++) begin
      @(posedge clk_fast);
      #20;
      if (dut.clk_fast_gated !== 1'b1) begin
        fail($sformatf("%s: clk_fast missing on edge %0d", label, n));
      end
      if (dut.clk_div2 !== 1'(n % 2 == 1)) begin
        fail($sformatf("%s: clk_div2 is %b on edge %0d", label, dut.clk_div2, n));
      end
      if (dut.clk_div4 !== 1'(n % 4 == 1)) begin
        fail($sformatf("%s: clk_div4 is %b on edge %0d", label, dut.clk_div4, n));
      end
    end
  endtask

  // every gated clock pulses on every root edge
  task automatic check_every_edge(input string label, input int count);
    for (int n = 1; n <= count; n++) begin
      @(posedge clk_fast);
      #20;
      if ({dut.clk_fast_gated, dut.clk_div2, dut.clk_div4} !== 3'b111) begin
        fail($sformatf("%s: gated clocks %b on edge %0d", label, {dut.clk_fast_gated, dut.clk_div2, dut.clk_div4}, n));
      end
    end
  endtask

  task automatic core_reset_pulse(input int fast_cycles);
    @(negedge clk_fast);
    rst_n = 1'b0;
    repeat (fast_cycles) @(negedge clk_fast);
    #100;
    rst_n = 1'b1;
  endtask

  task automatic start_all();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(20 * PCLK_HALF);
    #317;
    rst_n = 1'b1;
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
  endtask

  function automatic logic [15:0] table_addr(input int table_index, input int entry, input int half);
    return ADDR_TABLE + 16'(table_index * 'h800 + entry * 8 + half * 4);
  endfunction

  // clock generator
  task automatic test_clkgen();
    rst_n = 1'b0;
    repeat (5) @(posedge clk_fast);
    #20;
    check_every_edge("in reset", 6);
    #137;
    rst_n = 1'b1;
    @(posedge dut.core_rst_n);
    check_phase("after rst_n", 13);

    // arr_phase toggles on every clk_div4 edge from the first one after reset
    begin
      logic last_phase;
      @(posedge dut.clk_div4);
      #50;
      last_phase = arr_phase;
      if (arr_ready !== 1'b1) begin
        fail("arr_ready low after reset");
      end
      repeat (4) begin
        @(posedge dut.clk_div4);
        #50;
        if (arr_phase === last_phase) begin
          fail("arr_phase did not toggle");
        end
        if (arr_clk !== dut.clk_div4) begin
          fail("arr_clk is not clk_div4");
        end
        last_phase = arr_phase;
      end
    end

    // scan shift entered at each phase, then capture
    for (int offset = 0; offset < 4; offset++) begin
      repeat (offset + 3) @(negedge clk_fast);
      test_mode = 1'b1;
      scan_en = 1'b1;
      check_every_edge($sformatf("shift from offset %0d", offset), 7);
      @(negedge clk_fast);
      scan_en = 1'b0;
      check_phase($sformatf("after shift from offset %0d", offset), 9);
      test_mode = 1'b0;
    end

    // scan_en alone, without test_mode
    repeat (2) @(negedge clk_fast);
    scan_en = 1'b1;
    repeat (5) @(negedge clk_fast);
    scan_en = 1'b0;
    check_phase("after scan_en alone", 9);

    // core reset again, at an odd and an even count of root edges
    core_reset_pulse(3);
    @(posedge dut.core_rst_n);
    check_phase("after short rst_n", 9);
    repeat (6) @(negedge clk_fast);
    core_reset_pulse(10);
    @(posedge dut.core_rst_n);
    check_phase("after long rst_n", 9);
  endtask

  // global registers, tables, partition and counter strobes
  task automatic test_apb();
    logic [15:0] entry_low;
    logic [15:0] entry_high;
    logic [63:0] stored;
    logic [7:0][7:0][31:0] counter_pattern;

    start_all();
    clear_watch();

    expect_read(ADDR_ID, 32'h5346_4844, 1'b0);
    expect_read(ADDR_CTRL, 32'h0, 1'b0);
    expect_write(ADDR_LINK_EN, 32'hFFFF_FFA5, 1'b0);
    expect_read(ADDR_LINK_EN, 32'h0000_00A5, 1'b0);
    expect_write(ADDR_START_STAMP, 32'hFFFF_F123, 1'b0);
    expect_read(ADDR_START_STAMP, 32'h0000_0123, 1'b0);
    if (dut.link_en !== 8'hA5 || dut.start_stamp !== 12'h123) begin
      fail("configuration outputs differ from the registers");
    end

    // unmapped and unaligned addresses
    expect_read(16'h0020, 32'h0, 1'b0);
    expect_write(16'h0020, 32'hFFFF_FFFF, 1'b0);
    expect_read(16'h0301, 32'h0, 1'b0);
    expect_read(16'h0006, 32'h0, 1'b0);
    expect_write(16'h0009, 32'h0000_0000, 1'b0);
    expect_read(ADDR_LINK_EN, 32'h0000_00A5, 1'b0);

    // STATUS with stall bits driven from the bench
    force dut.rob_stall = 8'h5A;
    repeat (4) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h0000_005A, 1'b0);
    force dut.rob_stall = 8'h00;
    repeat (4) @(posedge pclk);
    release dut.rob_stall;

    // table write in two halves, one SRAM cycle for the high half only
    entry_low = table_addr(3, 17, 0);
    entry_high = table_addr(3, 17, 1);
    expect_write(entry_low, 32'h1122_3344, 1'b0);
    if (ram_cycles[3] != 0) begin
      fail("low-half write reached the SRAM");
    end
    expect_write(entry_high, 32'h5566_7788, 1'b0);
    stored = dut.g_lut[3].u_lut_port.u_ram.u_ram.memory[17];
    if (stored !== 64'h5566_7788_1122_3344 || ram_cycles[3] != 1) begin
      fail($sformatf("table entry %h after %0d SRAM cycles", stored, ram_cycles[3]));
    end
    expect_read(entry_low, 32'h1122_3344, 1'b0);
    expect_read(entry_high, 32'h5566_7788, 1'b0);
    if (ram_cycles[3] != 3) begin
      fail($sformatf("%0d SRAM cycles for one write and two reads", ram_cycles[3]));
    end
    expect_write(table_addr(7, 255, 0), 32'hAAAA_0001, 1'b0);
    expect_write(table_addr(7, 255, 1), 32'hBBBB_0002, 1'b0);
    expect_read(table_addr(7, 255, 0), 32'hAAAA_0001, 1'b0);
    expect_read(table_addr(7, 255, 1), 32'hBBBB_0002, 1'b0);
    expect_read(entry_high, 32'h5566_7788, 1'b0);
    for (int k = 0; k < 8; k++) begin
      if (k != 3 && k != 7 && ram_cycles[k] != 0) begin
        fail($sformatf("table %0d saw %0d SRAM cycles", k, ram_cycles[k]));
      end
    end

    // partition registers: BIN of link 5 is partition 2, cfg_addr 0x0F
    expect_write(ADDR_LINK + 16'h00BC, 32'h0003_0010, 1'b0);
    if (cfg_wr_count[2] != 1 || cfg_addr_seen !== 6'h0F || cfg_wdata_seen !== 32'h0003_0010) begin
      fail($sformatf("BIN write: %0d strobes, cfg_addr %h, data %h", cfg_wr_count[2], cfg_addr_seen, cfg_wdata_seen));
    end
    force dut.cfg_rdata = {32'hD000_0003, 32'hD000_0002, 32'hD000_0001, 32'hD000_0000};
    expect_read(ADDR_LINK + 16'h0044, 32'hD000_0001, 1'b0);
    if (cfg_rd_count[1] != 1 || cfg_addr_seen !== 6'h01) begin
      fail($sformatf("HITS of link 2: %0d read strobes, cfg_addr %h", cfg_rd_count[1], cfg_addr_seen));
    end
    expect_read(ADDR_LINK + 16'h00FC, 32'hD000_0003, 1'b0);
    if (cfg_addr_seen !== 6'h0F || cfg_rd_count[3] != 1) begin
      fail("BIN of link 7 read with the wrong strobe");
    end
    release dut.cfg_rdata;

    // output counters: the read mux, then clears
    for (int j = 0; j < 8; j++) begin
      for (int c = 0; c < 8; c++) begin
        counter_pattern[j][c] = 32'hC000_0000 | 32'(j * 16 + c);
      end
    end
    force dut.rob_counters = counter_pattern;
    for (int j = 0; j < 8; j++) begin
      for (int c = 0; c < 8; c++) begin
        expect_read(ADDR_OUTPUT + 16'(j * 'h20 + c * 4), 32'hC000_0000 | 32'(j * 16 + c), 1'b0);
      end
    end
    expect_write(ADDR_OUTPUT + 16'h00C8, 32'h0, 1'b0);
    expect_write(ADDR_OUTPUT + 16'h00FC, 32'h0, 1'b0);
    for (int j = 0; j < 8; j++) begin
      for (int c = 0; c < 8; c++) begin
        if (clear_count[j][c] != 32'((j == 6 && c == 2) || (j == 7 && c == 7))) begin
          fail($sformatf("counter %0d of output %0d: %0d clear strobes", c, j, clear_count[j][c]));
        end
      end
    end

    // running: RW* writes and table accesses are refused without effect
    expect_write(ADDR_CTRL, 32'h1, 1'b0);
    expect_read(ADDR_CTRL, 32'h1, 1'b0);
    expect_read(ADDR_STATUS, 32'h0000_0100, 1'b0);
    clear_watch();
    expect_write(ADDR_LINK_EN, 32'h0000_0003, 1'b1);
    expect_write(ADDR_START_STAMP, 32'h0000_0777, 1'b1);
    expect_write(ADDR_LINK + 16'h00BC, 32'h0000_0001, 1'b1);
    expect_write(entry_low, 32'hDEAD_0001, 1'b1);
    expect_write(entry_high, 32'hDEAD_0002, 1'b1);
    expect_read(entry_low, 32'h0, 1'b1);
    expect_read(table_addr(0, 0, 1), 32'h0, 1'b1);
    expect_read(ADDR_LINK_EN, 32'h0000_00A5, 1'b0);
    expect_read(ADDR_START_STAMP, 32'h0000_0123, 1'b0);
    if (cfg_wr_count[2] != 0 || ram_cycles[3] != 0) begin
      fail("a refused access reached a partition or an SRAM");
    end

    // counters and CTRL stay writable while running
    expect_write(ADDR_LINK + 16'h0004, 32'h0, 1'b0);
    expect_write(ADDR_OUTPUT + 16'h0000, 32'h0, 1'b0);
    if (cfg_wr_count[0] != 1 || clear_count[0][0] != 1) begin
      fail("counter clear refused while running");
    end

    // lookups own the SRAM while running
    force dut.lut_req[3] = 1'b1;
    force dut.lut_addr[3] = 8'd17;
    repeat (3) @(posedge dut.clk_div2);
    #50;
    if (dut.lut_rdata[3] !== 64'h5566_7788_1122_3344) begin
      fail($sformatf("lookup of entry 17 gave %h", dut.lut_rdata[3]));
    end
    release dut.lut_req[3];
    release dut.lut_addr[3];

    // stopped again: the refused low half never reached the staging register
    expect_write(ADDR_CTRL, 32'h0, 1'b0);
    expect_write(entry_high, 32'h0BAD_F00D, 1'b0);
    expect_read(entry_low, 32'hAAAA_0001, 1'b0);
    expect_write(ADDR_LINK_EN, 32'h0000_0003, 1'b0);
    expect_read(ADDR_LINK_EN, 32'h0000_0003, 1'b0);
    expect_read(ADDR_STATUS, 32'h0, 1'b0);
  endtask

  // Each reset alone after an odd and an even number of accesses, with an
  // access in the first pclk cycle after the release. Counter clears are
  // counted to catch a replayed write.
  task automatic test_resets();
    int expected_clears;

    start_all();
    clear_watch();
    expected_clears = 0;

    for (int round = 0; round < 4; round++) begin
      int accesses;
      bit core_side;
      logic [7:0] marker;

      accesses = (round % 2 == 0) ? 3 : 4;
      core_side = round < 2;
      marker = 8'(8'h30 + round);

      for (int n = 0; n < accesses - 1; n++) begin
        expect_write(ADDR_OUTPUT, 32'h0, 1'b0);
        expected_clears++;
      end
      expect_write(ADDR_LINK_EN, 32'(marker), 1'b0);
      repeat (3) @(posedge pclk);

      if (core_side) begin
        #1;
        rst_n = 1'b0;
        repeat (5) @(posedge pclk);
        #1;
        rst_n = 1'b1;
        apb_access(1'b1, ADDR_START_STAMP, 32'h0000_0ABC, 1'b1);
        if (slave_error !== 1'b1) begin
          fail($sformatf("round %0d: access right after rst_n was not refused", round));
        end
        repeat (10) @(posedge pclk);
        expect_read(ADDR_LINK_EN, 32'h0, 1'b0);
        expect_read(ADDR_START_STAMP, 32'h0, 1'b0);
      end else begin
        #1;
        presetn = 1'b0;
        repeat (5) @(posedge pclk);
        #1;
        presetn = 1'b1;
        apb_access(1'b1, ADDR_START_STAMP, 32'h0000_0ABC, 1'b1);
        if (slave_error !== 1'b0) begin
          fail($sformatf("round %0d: access right after presetn was refused", round));
        end
        expect_read(ADDR_LINK_EN, 32'(marker), 1'b0);
        expect_read(ADDR_START_STAMP, 32'h0000_0ABC, 1'b0);
      end

      repeat (20) @(posedge pclk);
      if (clear_count[0][0] != expected_clears) begin
        fail($sformatf("round %0d: %0d clear strobes for %0d writes", round, clear_count[0][0], expected_clears));
      end
    end

    // a core reset while an access waits for its answer ends it with PSLVERR
    fork
      apb_access(1'b1, ADDR_LINK_EN, 32'h0000_00FF);
      begin
        repeat (2) @(posedge pclk);
        core_reset_pulse(2);
      end
    join
    if (slave_error !== 1'b1) begin
      fail("access cut by a core reset was not refused");
    end
    repeat (10) @(posedge pclk);
    expect_read(ADDR_LINK_EN, 32'h0, 1'b0);

    // an APB reset in the middle of an access leaves no request behind
    fork
      begin
        @(posedge pclk);
        #1;
        apb_psel = 1'b1;
        apb_pwrite = 1'b1;
        apb_paddr = ADDR_OUTPUT;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        repeat (2) @(posedge pclk);
        #1;
        presetn = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        repeat (3) @(posedge pclk);
        #1;
        presetn = 1'b1;
      end
    join
    apb_access(1'b1, ADDR_START_STAMP, 32'h0000_0456, 1'b1);
    if (slave_error !== 1'b0) begin
      fail("access after an interrupted one was refused");
    end
    expect_read(ADDR_START_STAMP, 32'h0000_0456, 1'b0);
    repeat (20) @(posedge pclk);
    if (clear_count[0][0] > expected_clears + 1) begin
      fail("interrupted write was served more than once");
    end
  endtask

  // Engine edges during a cut write. The engine's state is watched so that
  // the run can tell on which edge the request was seen to fall, and whether
  // the write passed C1 (its DECODE edge) with the request still up.
  localparam logic [2:0] STATE_DECODE = 3'd2;
  localparam logic [2:0] STATE_ANSWER = 3'd4;

  bit  watch_cut = 1'b0;
  bit  passed_c1;
  int  cut_seen [3];
  time last_div4 = 0;

  always @(posedge dut.clk_div4) begin
    last_div4 = $time;
    if (watch_cut && dut.u_regs.state_q == STATE_DECODE && dut.u_regs.request_sync) begin
      passed_c1 = 1'b1;
    end
    if (watch_cut && dut.u_regs.state_q >= STATE_DECODE && dut.u_regs.state_q <= STATE_ANSWER
        && !dut.u_regs.request_sync) begin
      cut_seen[dut.u_regs.state_q - STATE_DECODE]++;
    end
  end

  // An APB reset cuts a write to START_STAMP after one to four pclk edges of
  // its access, with the setup phase placed at each of seven phases of
  // clk_div4. The write must have had its effect exactly when it passed C1,
  // no later access may replay it, and the slave serves the next access
  // normally. The request is up for at least one pclk cycle, which spans two
  // engine edges or more at 100 MHz, so it is never seen to fall at C1 itself.
  task automatic test_cut();
    int attempt;

    start_all();
    attempt = 0;
    for (int phase = 0; phase < 7; phase++) begin
      for (int edges = 1; edges <= 4; edges++) begin
        logic [11:0] old_value;
        logic [11:0] new_value;
        logic [11:0] expected;
        old_value = 12'(2 * attempt);
        new_value = 12'(2 * attempt + 1);
        attempt++;
        expect_write(ADDR_START_STAMP, 32'(old_value), 1'b0);

        // setup phase launched 500 ps per phase step after a clk_div4 edge
        do begin
          @(posedge pclk);
        end while (($time - last_div4) / 500 != phase);
        #1;
        watch_cut = 1'b1;
        passed_c1 = 1'b0;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b1;
        apb_paddr = ADDR_START_STAMP;
        apb_pwdata = 32'(new_value);
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        repeat (edges - 1) @(posedge pclk);
        if (apb_pready) begin
          fail($sformatf("phase %0d, %0d edges: write completed before its cut", phase, edges));
        end
        #1;
        presetn = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        repeat (3) @(posedge pclk);
        #1;
        presetn = 1'b1;
        watch_cut = 1'b0;

        expected = passed_c1 ? new_value : old_value;
        for (int check = 0; check < 2; check++) begin
          apb_access(1'b0, ADDR_START_STAMP, '0);
          if (slave_error !== 1'b0) begin
            fail($sformatf("phase %0d, %0d edges: read after the cut ended with PSLVERR", phase, edges));
          end else if (read_data[11:0] !== expected && passed_c1) begin
            fail($sformatf("phase %0d, %0d edges: START_STAMP reads %h, the cut write of %h had passed C1",
                           phase, edges, read_data[11:0], new_value));
          end else if (read_data[11:0] !== expected) begin
            fail($sformatf("phase %0d, %0d edges: START_STAMP reads %h, the cut write of %h had not reached C1",
                           phase, edges, read_data[11:0], new_value));
          end
          repeat (20) @(posedge pclk);
        end
      end
    end

    if (cut_seen[1] == 0 || cut_seen[2] == 0) begin
      fail($sformatf("cut writes seen to fall at C2 and C3: %0d and %0d", cut_seen[1], cut_seen[2]));
    end
    $display("cut writes seen to fall at C1, C2, C3: %0d, %0d, %0d", cut_seen[0], cut_seen[1], cut_seen[2]);
  endtask

  // A read whose answer races a core reset. rst_n falls for 2 ns, 20 to
  // 90 ns after the pclk edge that starts the setup phase, in 0.5 ns steps.
  // The read must end either with PSLVERR and PRDATA 0 or with the
  // register's value and no PSLVERR. With RUN set the access is a refused
  // table read, which must end with PSLVERR wherever the reset lands.
  task automatic reset_sweep(input logic [15:0] addr, input logic [31:0] expected, input bit running);
    int served;
    int refused;

    start_all();
    served = 0;
    refused = 0;
    for (int step = 0; step <= 140; step++) begin
      int delay;

      delay = 20000 + 500 * step;
      if (running) begin
        expect_write(ADDR_CTRL, 32'h1, 1'b0);
      end
      fork
        apb_access(1'b0, addr, '0);
        begin
          @(posedge pclk);
          #(delay);
          rst_n = 1'b0;
          #2000;
          rst_n = 1'b1;
        end
      join
      if (slave_error === 1'b1 && read_data === 32'h0) begin
        refused++;
      end else if (slave_error === 1'b0 && read_data === expected && !running) begin
        served++;
      end else begin
        fail($sformatf("read of %h with rst_n %0d ps after the setup phase: PSLVERR %b, PRDATA %h", addr, delay,
                       slave_error, read_data));
      end
      repeat (12) @(posedge pclk);
    end
    $display("reads cut by a core reset: %0d served, %0d with PSLVERR", served, refused);
    if (refused == 0 || (served == 0 && !running)) begin
      fail("the sweep did not cross the acknowledge");
    end
  endtask

  task automatic test_reset_read();
    reset_sweep(ADDR_ID, 32'h5346_4844, 1'b0);
  endtask

  task automatic test_reset_refused();
    reset_sweep(table_addr(2, 5, 0), 32'h0, 1'b1);
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "clkgen";
    end
    case (test)
      "clkgen": test_clkgen();
      "apb": test_apb();
      "resets": test_resets();
      "cut": test_cut();
      "reset_read": test_reset_read();
      "reset_refused": test_reset_refused();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (errors == 0) begin
      $display("PASS %s", test);
      $finish;
    end else begin
      $fatal(1, "%s: %0d failures", test, errors);
    end
  end

  initial begin
    #200us;
    $fatal(1, "time-out");
  end

endmodule

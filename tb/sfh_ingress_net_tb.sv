// Testbench of sfh_ingress at its ports, driven as the top drives it
`timescale 1ns/1ps

module sfh_ingress_net_tb;

  localparam int LINKS = 2;
  localparam int HALVES = 2;
  localparam int STAMPS = 30;
  localparam int SKEW = 6;
  localparam int BINS = 8;
  localparam int RECEIVER_DEPTH = 3;
  localparam int MAX_ERRORS = 30;
  // bench inputs change this long after the clock edge that they follow
  localparam real DRIVE_NS = 0.1;

  localparam int LINK_OVERFLOW = 0;
  localparam int LINK_HITS = 1;
  localparam int LINK_EOE = 2;
  localparam int LINK_MALFORMED = 3;
  localparam int LINK_STAMP_ERRORS = 4;
  localparam int LINK_NO_ROUTE = 5;
  localparam int LINK_DISCARDED = 6;
  localparam int LINK_BIN = 7;

  typedef enum int {
    LOSS_STALE,
    LOSS_MALFORMED
  } loss_t;

  typedef enum int {
    WORD_IDLE,
    WORD_HIT,
    WORD_EOE,
    WORD_LOSS,
    WORD_DISCARDED
  } word_class_t;

  typedef struct {
    word_class_t word_class;
    logic [63:0] data;
  } link_word_t;

  // ports
  logic             clk_fast = 1'b0;
  logic             clk_div2 = 1'b0;
  logic             clk_div4 = 1'b0;
  logic             rst_n = 1'b0;
  logic             lnk_clk [LINKS];
  logic             lnk_rst_n [LINKS];
  logic             rx_valid [LINKS] = '{1'b0, 1'b0};
  logic [63:0]      rx_data [LINKS] = '{64'h0, 64'h0};
  logic             lut_req [LINKS];
  logic [7:0]       lut_addr [LINKS];
  logic [63:0]      lut_rdata [LINKS];
  logic [1:0]       net_valid;
  logic [1:0]       net_kind;
  logic [1:0][3:0]  net_mask;
  logic [1:0][63:0] net_data;
  logic [1:0]       net_credit = 2'b00;
  logic [5:0]       cfg_addr = '0;
  logic             cfg_wr = 1'b0;
  logic             cfg_rd = 1'b0;
  logic [31:0]      cfg_wdata = '0;
  logic [31:0]      cfg_rdata;
  logic             cfg_run = 1'b0;
  logic [11:0]      cfg_start_stamp = '0;
  logic [1:0]       cfg_link_en = '0;
  logic [9:0]       scan_out;

  sfh_ingress dut (
    .clk_fast(clk_fast),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .rst_n(rst_n),
    .lnk_clk0(lnk_clk[0]),
    .lnk_rst_n0(lnk_rst_n[0]),
    .rx0_valid(rx_valid[0]),
    .rx0_data(rx_data[0]),
    .lnk_clk1(lnk_clk[1]),
    .lnk_rst_n1(lnk_rst_n[1]),
    .rx1_valid(rx_valid[1]),
    .rx1_data(rx_data[1]),
    .lut0_req(lut_req[0]),
    .lut0_addr(lut_addr[0]),
    .lut0_rdata(lut_rdata[0]),
    .lut1_req(lut_req[1]),
    .lut1_addr(lut_addr[1]),
    .lut1_rdata(lut_rdata[1]),
    .net0_valid(net_valid[0]),
    .net0_kind(net_kind[0]),
    .net0_mask(net_mask[0]),
    .net0_data(net_data[0]),
    .net0_credit(net_credit[0]),
    .net1_valid(net_valid[1]),
    .net1_kind(net_kind[1]),
    .net1_mask(net_mask[1]),
    .net1_data(net_data[1]),
    .net1_credit(net_credit[1]),
    .cfg_addr(cfg_addr),
    .cfg_wr(cfg_wr),
    .cfg_rd(cfg_rd),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_run(cfg_run),
    .cfg_start_stamp(cfg_start_stamp),
    .cfg_link_en(cfg_link_en),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(10'h0),
    .scan_out(scan_out)
  );

  int monitor_errors;
  int monitor_leads [HALVES];

  sfh_net_monitor u_monitor (
    .clk_fast(clk_fast),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .lnk_rst_n({lnk_rst_n[1], lnk_rst_n[0]}),
    .cfg_run(cfg_run),
    .cfg_start_stamp(cfg_start_stamp),
    .net_valid(net_valid),
    .net_kind(net_kind),
    .net_mask(net_mask),
    .net_data(net_data),
    .error_count(monitor_errors),
    .lead_count(monitor_leads)
  );

  // run state
  int    error_count = 0;
  real   period_ns = 0.8889;
  int    fast_high_ps = 444;
  int    fast_low_ps = 445;
  int    link_period_ps [LINKS];
  int    link_phase_ps [LINKS];
  real   watchdog_ns = 40000.0;
  int    seed = 1;
  bit    throttle = 1'b0;

  function automatic bit stamp_newer(logic [11:0] a, logic [11:0] b);
    logic [11:0] difference;
    difference = a - b;
    return (difference != 0) && !difference[11];
  endfunction

  function automatic bit stamp_at_or_past(logic [11:0] a, logic [11:0] b);
    return (a == b) || stamp_newer(a, b);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  //--------------------------------------------------------------------------
  // Clock generator and core reset, as at the top
  //--------------------------------------------------------------------------

  // The divided clocks are clk_fast pulses let through by gates whose enables come from a
  // phase counter on clk_fast and are latched while the clock is low. The counter is held
  // at 0 while the core reset is asserted, so the divided clocks then pulse on every edge,
  // and after the reset clk_div2 and clk_div4 rise together on the first edge.
  logic       core_reset_request_n = 1'b0;
  logic [1:0] phase = 2'd0;
  bit         div2_open = 1'b1;
  bit         div4_open = 1'b1;

  always @(posedge clk_fast) begin
    rst_n <= core_reset_request_n;
    phase <= rst_n ? phase + 2'd1 : 2'd0;
  end

  task automatic run_link_clock(int k);
    #(real'(link_phase_ps[k]) / 1000.0);
    forever begin
      lnk_clk[k] = 1'b1;
      #(real'(link_period_ps[k] / 2) / 1000.0);
      lnk_clk[k] = 1'b0;
      #(real'(link_period_ps[k] - link_period_ps[k] / 2) / 1000.0);
    end
  endtask

  task automatic start_clocks();
    fast_high_ps = int'(period_ns * 500.0);
    fast_low_ps = int'(period_ns * 1000.0) - fast_high_ps;
    for (int k = 0; k < LINKS; k++) begin
      link_period_ps[k] = 3199 + 2 * k;
      link_phase_ps[k] = $urandom_range(0, 3199);
    end

    fork
      forever begin
        clk_fast = 1'b1;
        clk_div2 = div2_open;
        clk_div4 = div4_open;
        #(real'(fast_high_ps) / 1000.0);
        clk_fast = 1'b0;
        clk_div2 = 1'b0;
        clk_div4 = 1'b0;
        div2_open = !phase[0];
        div4_open = phase == 2'd0;
        #(real'(fast_low_ps) / 1000.0);
      end
    join_none

    for (int k = 0; k < LINKS; k++) begin
      automatic int link = k;
      fork
        run_link_clock(link);
      join_none
    end
  endtask

  //--------------------------------------------------------------------------
  // Register engine side: RUN, START_STAMP, LINK_EN and the cfg bus on clk_div4
  //--------------------------------------------------------------------------

  // The engine's registers load at C1 of an access, and the top's copies beside the
  // partition one clk_div4 cycle later. The lookup SRAMs take RUN from the engine.
  logic        engine_run = 1'b0;
  logic [11:0] engine_start_stamp = '0;
  logic [1:0]  engine_link_en = '0;

  always @(posedge clk_div4) begin
    if (!rst_n) begin
      cfg_run <= 1'b0;
      cfg_start_stamp <= '0;
      cfg_link_en <= '0;
    end else begin
      cfg_run <= engine_run;
      cfg_start_stamp <= engine_start_stamp;
      cfg_link_en <= engine_link_en;
    end
  end

  task automatic div4_edge();
    @(posedge clk_div4);
    #(DRIVE_NS);
  endtask

  // C0 address and data, C1 to C2 the strobe, C3 the answer. Accesses start at least
  // seven clk_div4 cycles apart, as the engine's synchronisers keep them.
  task automatic cfg_access(bit write, logic [5:0] address, logic [31:0] data, output logic [31:0] read_data);
    div4_edge();
    cfg_addr = address;
    cfg_wdata = data;
    div4_edge();
    cfg_wr = write;
    cfg_rd = !write;
    div4_edge();
    cfg_wr = 1'b0;
    cfg_rd = 1'b0;
    div4_edge();
    read_data = cfg_rdata;
    repeat (4) div4_edge();
  endtask

  task automatic cfg_write(logic [5:0] address, logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic cfg_read(logic [5:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'($urandom), data);
  endtask

  //--------------------------------------------------------------------------
  // Lookup SRAMs, read on the clk_div2 edge after the request
  //--------------------------------------------------------------------------

  logic [63:0] table_entry [LINKS][256];
  logic [15:0] bin_offset [LINKS];
  logic [3:0]  bin_shift [LINKS];

  for (genvar g = 0; g < LINKS; g++) begin : gen_lookup
    always @(posedge clk_div2) begin
      if (engine_run && lut_req[g]) begin
        lut_rdata[g] <= table_entry[g][lut_addr[g]];
      end
    end
  end

  function automatic logic [31:0] make_route(logic [7:0] outputs);
    logic [15:0] cells;
    cells = 16'($urandom);
    return {8'($urandom), cells, outputs};
  endfunction

  function automatic logic [7:0] random_outputs(int bits);
    logic [7:0] outputs;
    outputs = 8'h00;
    for (int i = 0; i < bits; i++) begin
      outputs[$urandom_range(0, 7)] = 1'b1;
    end
    return outputs;
  endfunction

  // Bins 0 to 5 give one or two outputs on route A and none or one on route B, bin 6 one
  // output in each half, and bin 7 no route. The rest of the table is never looked up.
  task automatic program_tables();
    for (int k = 0; k < LINKS; k++) begin
      bin_offset[k] = 16'($urandom);
      bin_shift[k] = 4'($urandom_range(0, 8));
      cfg_write({2'b00, 1'(k), 3'(LINK_BIN)}, {12'($urandom), bin_shift[k], bin_offset[k]});
      for (int entry = 0; entry < 256; entry++) begin
        table_entry[k][entry] = {$urandom, $urandom};
      end
      for (int bin = 0; bin < 6; bin++) begin
        table_entry[k][bin] = {make_route($urandom_range(0, 1) == 1 ? random_outputs(1) : 8'h00),
                               make_route(random_outputs($urandom_range(1, 2)))};
      end
      table_entry[k][6] = {make_route(8'h10 << $urandom_range(0, 3)), make_route(8'h01 << $urandom_range(0, 3))};
      table_entry[k][7] = {make_route(8'h00), make_route(8'h00)};
    end
  endtask

  function automatic int bin_of(int k, logic [15:0] u);
    logic [15:0] difference;
    int bin;
    difference = u - bin_offset[k];
    bin = int'(difference >> bin_shift[k]);
    return (bin > 255) ? 255 : bin;
  endfunction

  function automatic logic [15:0] u_for_bin(int k, int bin);
    logic [15:0] span;
    span = 16'(1) << bin_shift[k];
    return bin_offset[k] + 16'(bin << bin_shift[k]) + (16'($urandom) & (span - 1));
  endfunction

  //--------------------------------------------------------------------------
  // Links: one word per lnk_clk cycle from a queue per link
  //--------------------------------------------------------------------------

  link_word_t link_queue [LINKS][$];

  // what the links have sent in this run
  logic [11:0] newest_eoe [LINKS];
  bit          eoe_sent [LINKS];
  bit          loss_sent = 1'b0;
  longint      predicted [LINKS][7];

  // expected copies per link and output, in link order
  logic [67:0] expected_copies [LINKS][HALVES][$];

  for (genvar g = 0; g < LINKS; g++) begin : gen_link
    link_word_t word;

    always @(posedge lnk_clk[g]) begin
      if (link_queue[g].size() > 0) begin
        word = link_queue[g].pop_front();
        rx_valid[g] <= word.word_class != WORD_IDLE;
        rx_data[g] <= word.data;
        link_sent(g, word);
      end else begin
        rx_valid[g] <= 1'b0;
        rx_data[g] <= {$urandom, $urandom};
      end
    end
  end

  function automatic void link_sent(int k, link_word_t word);
    logic [63:0] entry;
    int bin;
    case (word.word_class)
      WORD_HIT: begin
        predicted[k][LINK_HITS]++;
        bin = bin_of(k, word.data[45:30]);
        entry = table_entry[k][bin];
        if (entry[7:0] == 0 && entry[39:32] == 0) begin
          predicted[k][LINK_NO_ROUTE]++;
        end
        expect_copy(k, word.data, entry[31:0]);
        expect_copy(k, word.data, entry[63:32]);
      end
      WORD_EOE: begin
        predicted[k][LINK_EOE]++;
        newest_eoe[k] = word.data[61:50];
        eoe_sent[k] = 1'b1;
      end
      WORD_LOSS: begin
        if (word.data[63:62] == 2'b01 || word.data[63:62] == 2'b10) begin
          predicted[k][LINK_STAMP_ERRORS]++;
        end else begin
          predicted[k][LINK_MALFORMED]++;
        end
        loss_sent = 1'b1;
      end
      WORD_DISCARDED: predicted[k][LINK_DISCARDED]++;
      default: ;
    endcase
  endfunction

  function automatic void expect_copy(int k, logic [63:0] word, logic [31:0] route);
    logic [63:0] copy;
    copy = {word[61:14], route[23:8]};
    for (int h = 0; h < HALVES; h++) begin
      if (route[4*h +: 4] != 4'h0) begin
        expected_copies[k][h].push_back({route[4*h +: 4], copy});
      end
    end
  endfunction

  function automatic void push_word(int k, word_class_t word_class, logic [63:0] data);
    link_word_t word;
    word.word_class = word_class;
    word.data = data;
    link_queue[k].push_back(word);
  endfunction

  // The layer field carries the link, so that each copy names the link it came from.
  function automatic logic [63:0] hit_word(int k, logic [11:0] stamp, int bin);
    return {2'b01, stamp, 3'($urandom), 1'(k), u_for_bin(k, bin), 16'($urandom), 14'($urandom)};
  endfunction

  function automatic logic [63:0] eoe_word(logic [11:0] stamp);
    return {2'b10, stamp, 36'($urandom), 14'($urandom)};
  endfunction

  function automatic void push_stamp(int k, logic [11:0] stamp, int hits);
    for (int i = 0; i < hits; i++) begin
      push_word(k, WORD_HIT, hit_word(k, stamp, $urandom_range(0, BINS - 1)));
    end
    push_word(k, WORD_EOE, eoe_word(stamp));
  endfunction

  // Both links send the same number of hits per stamp, and the lagging one starts SKEW
  // stamps later. After stamp loss_at the leading link sends two stale hits, three stamps
  // old and of that stamp, which raise its horizon h to loss_at, or one malformed word,
  // which raises it to loss_at + 1 with the next end-of-event word. That word carries h
  // to the switch. The lag also covers the loss and two more words, so the end-of-event
  // word of the lagging link that comes with it is always the one of h - 5 or older, and
  // at least four watermarks carry h ahead of their own stamp.
  function automatic void push_skewed(logic [11:0] start, int leading, loss_t loss, int loss_at);
    int hits [STAMPS];
    int lag;
    for (int i = 0; i < STAMPS; i++) begin
      hits[i] = $urandom_range(3, 6);
    end
    lag = (loss == LOSS_STALE ? 2 : 1) + 2;
    for (int i = loss_at + 2 - SKEW; i <= loss_at + 1; i++) begin
      lag += hits[i] + 1;
    end

    for (int k = 0; k < LINKS; k++) begin
      if (k != leading) begin
        for (int i = 0; i < lag; i++) begin
          push_word(k, WORD_IDLE, {$urandom, $urandom});
        end
      end
      for (int i = 0; i < STAMPS; i++) begin
        push_stamp(k, start + 12'(i), hits[i]);
        if (k == leading && i == loss_at && loss == LOSS_STALE) begin
          push_word(k, WORD_LOSS, hit_word(k, start + 12'(i - 3), 0));
          push_word(k, WORD_LOSS, hit_word(k, start + 12'(i), 1));
        end
        if (k == leading && i == loss_at && loss == LOSS_MALFORMED) begin
          push_word(k, WORD_LOSS, {($urandom_range(0, 1) == 1 ? 2'b11 : 2'b00), start + 12'(i + 1), 50'($urandom)});
        end
      end
    end
  endfunction

  function automatic bit queues_empty();
    return link_queue[0].size() == 0 && link_queue[1].size() == 0;
  endfunction

  //--------------------------------------------------------------------------
  // Stage-2 receivers: three entries each, one credit back per flit
  //--------------------------------------------------------------------------

  // The receiver retires one entry per cycle, unless throttled, and returns its credit on
  // the next cycle. The partition registers the credit at its port and spends it one cycle
  // later, so a credit returned after edge e covers a flit launched at edge e + 2, which is
  // seen here at edge e + 3.
  int held [HALVES];
  int credits [HALVES];
  bit credit_pipe [HALVES][3];

  always @(posedge clk_fast) begin
    for (int h = 0; h < HALVES; h++) begin
      if (rst_n !== 1'b1) begin
        held[h] = 0;
        credits[h] = RECEIVER_DEPTH;
        credit_pipe[h] = '{1'b0, 1'b0, 1'b0};
        net_credit[h] <= 1'b0;
      end else begin
        credits[h] += int'(credit_pipe[h][2]);
        credit_pipe[h][2] = credit_pipe[h][1];
        credit_pipe[h][1] = credit_pipe[h][0];
        credit_pipe[h][0] = 1'b0;
        if (net_valid[h] === 1'b1) begin
          if (credits[h] == 0) begin
            fail($sformatf("output %0d sent a flit without a credit", h));
          end else begin
            credits[h]--;
          end
          held[h]++;
        end
        if (held[h] > 0 && !(throttle && $urandom_range(0, 3) == 0)) begin
          held[h]--;
          credit_pipe[h][0] = 1'b1;
          net_credit[h] <= 1'b1;
        end else begin
          net_credit[h] <= 1'b0;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Network outputs against the links
  //--------------------------------------------------------------------------

  // A run has one loss horizon. Watermarks carry no horizon before the loss, and carry
  // exactly that one after it. The first watermark at or past it on each output must
  // carry it, and once both outputs have sent one, it is cleared.
  bit          loss_planned = 1'b0;
  logic [11:0] loss_horizon;
  logic [11:0] last_watermark [HALVES];
  bit          reached [HALVES];
  longint      reached_cycle [HALVES];
  bit          horizon_out [HALVES];
  longint      fast_cycles = 0;

  function automatic void take_watermark(int h, logic [63:0] data);
    logic [11:0] mark;
    logic [11:0] oldest_sent;
    mark = data[11:0];
    last_watermark[h] = mark;

    // never past what both links have closed
    if (!eoe_sent[0] || !eoe_sent[1]) begin
      fail($sformatf("output %0d: watermark %0d before both links sent an end-of-event word", h, mark));
    end else begin
      oldest_sent = stamp_newer(newest_eoe[0], newest_eoe[1]) ? newest_eoe[1] : newest_eoe[0];
      if (stamp_newer(mark, oldest_sent)) begin
        fail($sformatf("output %0d: watermark %0d is past stamp %0d, the oldest that both links closed", h, mark, oldest_sent));
      end
    end

    if (data[24]) begin
      horizon_out[h] = 1'b1;
      if (!loss_sent) begin
        fail($sformatf("output %0d: watermark %0d carries horizon %0d before any loss", h, mark, data[23:12]));
      end else if (data[23:12] != loss_horizon) begin
        fail($sformatf("output %0d: watermark %0d carries horizon %0d, expected %0d", h, mark, data[23:12], loss_horizon));
      end
    end
    if (reached[0] && reached[1] && fast_cycles > reached_cycle[0] && fast_cycles > reached_cycle[1] && data[24]) begin
      fail($sformatf("output %0d: watermark %0d still carries horizon %0d after both outputs reached it", h, mark, data[23:12]));
    end
    if (loss_planned && !reached[h] && stamp_at_or_past(mark, loss_horizon)) begin
      reached[h] = 1'b1;
      reached_cycle[h] = fast_cycles;
      if (!data[24]) begin
        fail($sformatf("output %0d: watermark %0d is the first at or past horizon %0d and does not carry it", h, mark, loss_horizon));
      end
    end
  endfunction

  function automatic void take_copy(int h, logic [3:0] mask, logic [63:0] data);
    int k;
    logic [67:0] expected;
    k = int'(data[48]);
    if (expected_copies[k][h].size() == 0) begin
      fail($sformatf("output %0d: copy 0x%016h of link %0d, none expected", h, data, k));
      return;
    end
    expected = expected_copies[k][h].pop_front();
    if ({mask, data} !== expected) begin
      fail($sformatf("output %0d: copy 0x%016h mask %b of link %0d, expected 0x%016h mask %b",
                     h, data, mask, k, expected[63:0], expected[67:64]));
    end
  endfunction

  // A cycle after RUN falls the switch retires its heads without sending them, so the last
  // flit is launched on the next edge and seen here on the edge after it.
  int run_low_edges = 0;

  always @(posedge clk_fast) begin
    fast_cycles++;
    run_low_edges = cfg_run === 1'b1 ? 0 : run_low_edges + 1;
    for (int h = 0; h < HALVES; h++) begin
      if (rst_n !== 1'b1 || net_valid[h] === 1'b0) begin
        continue;
      end
      if (run_low_edges > 2) begin
        fail($sformatf("output %0d: flit 0x%016h %0d clk_fast cycles after RUN fell", h, net_data[h], run_low_edges));
      end else if (net_valid[h] === 1'b1 && net_kind[h] === 1'b1) begin
        take_watermark(h, net_data[h]);
      end else if (net_valid[h] === 1'b1) begin
        take_copy(h, net_mask[h], net_data[h]);
      end
    end
  end

  //--------------------------------------------------------------------------
  // Sequences
  //--------------------------------------------------------------------------

  task automatic power_up();
    for (int k = 0; k < LINKS; k++) begin
      for (int index = 0; index < 7; index++) begin
        predicted[k][index] = 0;
      end
    end
    #20;
    for (int k = 0; k < LINKS; k++) begin
      lnk_rst_n[k] = 1'b1;
    end
    #7;
    @(posedge clk_fast);
    #(DRIVE_NS);
    core_reset_request_n = 1'b1;
    // the FIFOs' read and write sides leave reset a few link clock cycles later
    repeat (20) div4_edge();
    engine_link_en = 2'b11;
    program_tables();
  endtask

  task automatic start_run(logic [11:0] start);
    // the end-of-event word of START_STAMP - 1, discarded while stopped, makes both joins clean
    for (int k = 0; k < LINKS; k++) begin
      push_word(k, WORD_DISCARDED, eoe_word(start - 1));
    end
    while (!queues_empty()) begin
      @(posedge clk_div4);
    end
    div4_edge();
    engine_start_stamp = start;
    repeat (7) div4_edge();
    for (int h = 0; h < HALVES; h++) begin
      last_watermark[h] = start - 1;
      reached[h] = 1'b0;
      horizon_out[h] = 1'b0;
    end
    for (int k = 0; k < LINKS; k++) begin
      eoe_sent[k] = 1'b0;
    end
    loss_sent = 1'b0;
    div4_edge();
    engine_run = 1'b1;
    repeat (4) div4_edge();
  endtask

  task automatic stop_run();
    div4_edge();
    engine_run = 1'b0;
    repeat (8) div4_edge();
  endtask

  function automatic bit drained(logic [11:0] last);
    for (int h = 0; h < HALVES; h++) begin
      if (last_watermark[h] != last) begin
        return 1'b0;
      end
      for (int k = 0; k < LINKS; k++) begin
        if (expected_copies[k][h].size() != 0) begin
          return 1'b0;
        end
      end
    end
    return queues_empty();
  endfunction

  task automatic wait_drained(logic [11:0] last, real timeout_ns = 5000.0);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!drained(last)) begin
      @(posedge clk_fast);
      if ($realtime > limit) begin
        for (int h = 0; h < HALVES; h++) begin
          fail($sformatf("output %0d: last watermark %0d, expected %0d, with %0d and %0d copies of links 0 and 1 missing",
                         h, last_watermark[h], last, expected_copies[0][h].size(), expected_copies[1][h].size()));
          expected_copies[0][h].delete();
          expected_copies[1][h].delete();
        end
        return;
      end
    end
    // a flit after the last watermark would be a stray
    repeat (40) @(posedge clk_fast);
  endtask

  // Counters are read and then cleared, so each pass starts from 0.
  task automatic check_link_counters();
    logic [31:0] value;
    for (int k = 0; k < LINKS; k++) begin
      for (int index = 0; index < 7; index++) begin
        cfg_read({2'b00, 1'(k), 3'(index)}, value);
        if (longint'(value) != predicted[k][index]) begin
          fail($sformatf("link %0d counter %0d reads %0d, expected %0d", k, index, value, predicted[k][index]));
        end
        cfg_write({2'b00, 1'(k), 3'(index)}, 32'($urandom));
        predicted[k][index] = 0;
      end
    end
    cfg_read({2'b00, 1'b1, 3'(LINK_BIN)}, value);
    if (value != {12'h0, bin_shift[1], bin_offset[1]}) begin
      fail($sformatf("BIN of link 1 reads 0x%08h", value));
    end
  endtask

  // One pass: the links six stamps apart, the leading one with a loss after stamp loss_at
  task automatic skew_pass(logic [11:0] start, int leading, loss_t loss);
    string what;
    int loss_at;
    int leads_before [HALVES];
    int leads;
    loss_at = $urandom_range(8, 18);
    loss_planned = 1'b1;
    loss_horizon = start + 12'(loss_at) + (loss == LOSS_MALFORMED ? 12'd1 : 12'd0);
    what = loss == LOSS_STALE ? "two stale hits" : "a malformed word";
    note($sformatf("pass from stamp %0d, link %0d leads by %0d stamps, %s after stamp %0d, horizon %0d",
                   start, leading, SKEW, what, start + 12'(loss_at), loss_horizon));
    start_run(start);
    for (int h = 0; h < HALVES; h++) begin
      leads_before[h] = monitor_leads[h];
    end
    push_skewed(start, leading, loss, loss_at);
    wait_drained(start + 12'(STAMPS - 1));
    stop_run();

    for (int h = 0; h < HALVES; h++) begin
      leads = monitor_leads[h] - leads_before[h];
      note($sformatf("output %0d: %0d watermarks carried the horizon ahead of their own stamp", h, leads));
      if (leads < 4) begin
        fail($sformatf("output %0d: the horizon led the watermark in only %0d watermarks", h, leads));
      end
      if (!horizon_out[h]) begin
        fail($sformatf("output %0d: no watermark carried horizon %0d", h, loss_horizon));
      end
    end
    check_link_counters();
  endtask

  // A run without loss, stopped while both links still send. The words left are discarded,
  // so this pass checks no counter.
  task automatic stopped_pass(logic [11:0] start);
    note($sformatf("pass from stamp %0d, stopped with words in flight", start));
    loss_planned = 1'b0;
    start_run(start);
    for (int k = 0; k < LINKS; k++) begin
      for (int i = 0; i < 12; i++) begin
        push_stamp(k, start + 12'(i), $urandom_range(3, 6));
      end
    end
    while (link_queue[0].size() > 30 && link_queue[1].size() > 30) begin
      @(posedge clk_fast);
    end
    stop_run();
    while (!queues_empty()) begin
      @(posedge clk_fast);
    end
    repeat (200) @(posedge clk_fast);
    for (int h = 0; h < HALVES; h++) begin
      if (last_watermark[h] == start - 1) begin
        fail($sformatf("output %0d: no watermark before the stop", h));
      end
      expected_copies[0][h].delete();
      expected_copies[1][h].delete();
    end
  endtask

  task automatic test_skew();
    logic [11:0] start;
    loss_t first_loss;
    power_up();
    // even seeds start just below stamp 0, so that the first pass wraps
    start = (seed % 2 == 0) ? 12'(4096 - $urandom_range(5, 25)) : 12'($urandom);
    first_loss = (seed % 2 == 1) ? LOSS_STALE : LOSS_MALFORMED;
    for (int leading = 0; leading < LINKS; leading++) begin
      skew_pass(start, leading, leading == 0 ? first_loss : (first_loss == LOSS_STALE ? LOSS_MALFORMED : LOSS_STALE));
      start = start + 12'(STAMPS + 10);
    end
    stopped_pass(start);
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  initial begin : main
    for (int k = 0; k < LINKS; k++) begin
      lnk_clk[k] = 1'b0;
      lnk_rst_n[k] = 1'b0;
      newest_eoe[k] = 12'h0;
      eoe_sent[k] = 1'b0;
    end
    for (int h = 0; h < HALVES; h++) begin
      held[h] = 0;
      credits[h] = RECEIVER_DEPTH;
      credit_pipe[h] = '{1'b0, 1'b0, 1'b0};
      last_watermark[h] = 12'h0;
      reached[h] = 1'b0;
      reached_cycle[h] = 0;
      horizon_out[h] = 1'b0;
    end
    loss_horizon = 12'h0;
    $assertoff(0, dut);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    throttle = $test$plusargs("throttle");
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      note($sformatf("clk_fast period %0.4f ns", period_ns));
    end
    start_clocks();

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: still running at %0.0f ns", watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    if (throttle) begin
      note($sformatf("seed %0d, stage-2 receivers throttled", seed));
    end else begin
      note($sformatf("seed %0d", seed));
    end
    test_skew();

    note($sformatf("ended with %0d errors, %0d from the monitor", error_count, monitor_errors));
    if (error_count == 0 && monitor_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // The design's assertions hold only once the core reset has acted.
  initial begin
    @(posedge rst_n);
    $asserton(0, dut);
  end

endmodule

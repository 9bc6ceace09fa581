// Unit testbench of the ingress partition
`timescale 1ps / 1ps

module sfh_ingress_tb;

  import sfh_pkg::*;

  // clocks
  localparam int FAST_HALF = 444;
  localparam int LINK_HALF = 1600;

  logic clk_fast = 1'b0;
  logic clk_div2 = 1'b0;
  logic clk_div4 = 1'b0;
  logic lnk_clk0 = 1'b0;
  logic lnk_clk1 = 1'b0;

  initial begin
    #(FAST_HALF);
    forever begin
      clk_fast = 1'b1;
      #(FAST_HALF);
      clk_fast = 1'b0;
      #(FAST_HALF);
    end
  end

  initial begin
    #(FAST_HALF);
    forever begin
      clk_div2 = 1'b1;
      #(2 * FAST_HALF);
      clk_div2 = 1'b0;
      #(2 * FAST_HALF);
    end
  end

  initial begin
    #(FAST_HALF);
    forever begin
      clk_div4 = 1'b1;
      #(4 * FAST_HALF);
      clk_div4 = 1'b0;
      #(4 * FAST_HALF);
    end
  end

  // The link clocks start at odd offsets so that their edges sweep the core
  // phases. A link clock whose bit of link_clock_on is 0 stays low.
  logic [1:0] link_clock_on = 2'b11;

  initial begin
    #(137);
    forever begin
      lnk_clk0 = ~lnk_clk0 & link_clock_on[0];
      #(LINK_HALF);
    end
  end

  initial begin
    #(911);
    forever begin
      lnk_clk1 = ~lnk_clk1 & link_clock_on[1];
      #(LINK_HALF + 3);
    end
  end

  // device under test
  logic        rst_n = 1'b0;
  logic [1:0]  lnk_rst_n = 2'b00;
  logic [1:0]  rx_valid = '0;
  logic [63:0] rx_data [2];
  logic [1:0]  lut_req;
  logic [7:0]  lut_addr [2];
  logic [63:0] lut_rdata [2];
  logic [1:0]  net_valid;
  logic [1:0]  net_kind;
  logic [3:0]  net_mask [2];
  logic [63:0] net_data [2];
  logic [1:0]  net_credit = '0;
  logic [5:0]  cfg_addr = '0;
  logic        cfg_wr = 1'b0;
  logic        cfg_rd = 1'b0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic        cfg_run = 1'b0;
  logic [11:0] cfg_start_stamp = '0;
  logic [1:0]  cfg_link_en = '0;
  logic [9:0]  scan_out;

  sfh_ingress dut (
    .clk_fast        (clk_fast),
    .clk_div2        (clk_div2),
    .clk_div4        (clk_div4),
    .rst_n           (rst_n),
    .lnk_clk0        (lnk_clk0),
    .lnk_rst_n0      (lnk_rst_n[0]),
    .rx0_valid       (rx_valid[0]),
    .rx0_data        (rx_data[0]),
    .lnk_clk1        (lnk_clk1),
    .lnk_rst_n1      (lnk_rst_n[1]),
    .rx1_valid       (rx_valid[1]),
    .rx1_data        (rx_data[1]),
    .lut0_req        (lut_req[0]),
    .lut0_addr       (lut_addr[0]),
    .lut0_rdata      (lut_rdata[0]),
    .lut1_req        (lut_req[1]),
    .lut1_addr       (lut_addr[1]),
    .lut1_rdata      (lut_rdata[1]),
    .net0_valid      (net_valid[0]),
    .net0_kind       (net_kind[0]),
    .net0_mask       (net_mask[0]),
    .net0_data       (net_data[0]),
    .net0_credit     (net_credit[0]),
    .net1_valid      (net_valid[1]),
    .net1_kind       (net_kind[1]),
    .net1_mask       (net_mask[1]),
    .net1_data       (net_data[1]),
    .net1_credit     (net_credit[1]),
    .cfg_addr        (cfg_addr),
    .cfg_wr          (cfg_wr),
    .cfg_rd          (cfg_rd),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .cfg_run         (cfg_run),
    .cfg_start_stamp (cfg_start_stamp),
    .cfg_link_en     (cfg_link_en),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // errors
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endfunction

  // lookup SRAM model, read on the clk_div2 edge after the request
  logic [63:0] table_entry [2][256];

  always @(posedge clk_div2) begin
    for (int link = 0; link < 2; link++) begin
      if (lut_req[link]) begin
        lut_rdata[link] <= table_entry[link][lut_addr[link]];
      end else begin
        lut_rdata[link] <= {$urandom, $urandom};
      end
    end
  end

  // link senders
  logic [63:0] send_queue [2][$];

  always @(posedge lnk_clk0) begin
    if (send_queue[0].size() > 0) begin
      rx_valid[0] <= 1'b1;
      rx_data[0] <= send_queue[0].pop_front();
    end else begin
      rx_valid[0] <= 1'b0;
      rx_data[0] <= {$urandom, $urandom};
    end
  end

  always @(posedge lnk_clk1) begin
    if (send_queue[1].size() > 0) begin
      rx_valid[1] <= 1'b1;
      rx_data[1] <= send_queue[1].pop_front();
    end else begin
      rx_valid[1] <= 1'b0;
      rx_data[1] <= {$urandom, $urandom};
    end
  end

  // Lane credits as returned by the stage-1 switch.
  int lane_credits [2] = '{2, 2};

  always @(posedge clk_fast) begin
    for (int link = 0; link < 2; link++) begin
      if (rst_n) begin
        automatic int credits = lane_credits[link] - int'(dut.lane_valid[link]) + int'(dut.lane_credit[link]);
        if (credits < 0 || credits > 2) begin
          fail($sformatf("lane %0d holds %0d credits", link, credits));
        end
        lane_credits[link] <= credits;
      end
    end
  end

  // Stage-2 receivers at the top: three entries, credit through a register.
  int net_pending [2] = '{0, 0};
  logic [1:0] net_hold = '0;

  always @(posedge clk_fast) begin
    for (int output_index = 0; output_index < 2; output_index++) begin
      automatic int pending = net_pending[output_index] + int'(net_valid[output_index] === 1'b1);
      if (pending > 3) begin
        fail($sformatf("net%0d sent without a credit", output_index));
      end
      net_credit[output_index] <= (pending > 0) && !net_hold[output_index];
      net_pending[output_index] <= pending - int'((pending > 0) && !net_hold[output_index]);
    end
  end

  // reference model of a lane
  typedef struct packed {
    logic        kind;
    logic [7:0]  mask;
    logic [63:0] data;
  } flit_t;

  flit_t       expected [2][$];
  logic [19:0] bin_model [2];
  logic [11:0] last [2];
  logic        joined [2];
  logic        rejoin [2];
  logic [11:0] horizon [2];
  logic        horizon_valid [2];
  logic        discarded_eoe [2];
  logic [11:0] discarded_stamp [2];
  int          count [2][8];

  localparam int HITS = 1;
  localparam int EOE = 2;
  localparam int MALFORMED = 3;
  localparam int STAMP_ERRORS = 4;
  localparam int NO_ROUTE = 5;
  localparam int DISCARDED = 6;

  function automatic logic [63:0] link_word(input logic [1:0] kind, input logic [11:0] stamp,
                                            input logic [3:0] layer, input logic [15:0] u,
                                            input logic [15:0] v);
    logic [13:0] ignored;
    ignored = 14'($urandom);
    return {kind, stamp, layer, u, v, ignored};
  endfunction

  function automatic void model_reset(input int link);
    last[link] = '0;
    joined[link] = 1'b0;
    rejoin[link] = 1'b1;
    horizon[link] = '0;
    horizon_valid[link] = 1'b0;
    discarded_eoe[link] = 1'b0;
    discarded_stamp[link] = '0;
    for (int index = 0; index < 8; index++) begin
      count[link][index] = 0;
    end
  endfunction

  function automatic void model_run_start(input int link, input logic [11:0] start);
    last[link] = start - 1;
    joined[link] = 1'b0;
    rejoin[link] = 1'b0;
    horizon_valid[link] = 1'b0;
  endfunction

  function automatic void model_raise(input int link, input logic [11:0] stamp);
    if (!horizon_valid[link] || stamp_newer(stamp, horizon[link])) begin
      horizon[link] = stamp;
      horizon_valid[link] = 1'b1;
    end
  endfunction

  function automatic void model_accept(input int link, input logic [63:0] word, input logic lost);
    logic [1:0]  kind;
    logic [11:0] stamp;
    logic [15:0] difference;
    logic [15:0] shifted;
    logic [7:0]  bin;
    logic [63:0] entry;
    flit_t       flit;

    kind = word[63:62];
    stamp = word[61:50];
    if (lost) begin
      model_raise(link, stamp);
    end

    if (kind == 2'b10) begin
      count[link][EOE]++;
      last[link] = stamp;
      flit.kind = KIND_WATERMARK;
      flit.mask = '0;
      flit.data = {39'b0, horizon_valid[link], horizon[link], stamp};
      expected[link].push_back(flit);
      if (!stamp_newer(horizon[link], stamp)) begin
        horizon_valid[link] = 1'b0;
      end
      return;
    end

    count[link][HITS]++;
    difference = word[45:30] - bin_model[link][15:0];
    shifted = difference >> bin_model[link][19:16];
    bin = (shifted > 16'd255) ? 8'd255 : shifted[7:0];
    entry = table_entry[link][bin];
    if (entry[7:0] == 0 && entry[39:32] == 0) begin
      count[link][NO_ROUTE]++;
    end
    if (entry[7:0] != 0) begin
      flit.kind = KIND_COPY;
      flit.mask = entry[7:0];
      flit.data = {word[61:14], entry[23:8]};
      expected[link].push_back(flit);
    end
    if (entry[39:32] != 0) begin
      flit.kind = KIND_COPY;
      flit.mask = entry[39:32];
      flit.data = {word[61:14], entry[55:40]};
      expected[link].push_back(flit);
    end
  endfunction

  // One word as the stamp checker sees it. Stopped means read while RUN was 0
  // or the link was disabled.
  function automatic void model_word(input int link, input logic [63:0] word, input logic stopped,
                                     input logic lost);
    logic [1:0]  kind;
    logic [11:0] stamp;
    logic        formed;
    logic        newer;

    kind = word[63:62];
    stamp = word[61:50];
    formed = (kind == 2'b01) || (kind == 2'b10);
    newer = stamp_newer(stamp, last[link]);

    if (!stopped && !joined[link] && rejoin[link] && kind == 2'b10) begin
      joined[link] = 1'b1;
      rejoin[link] = 1'b0;
      model_raise(link, stamp);
      model_accept(link, word, lost);
    end else if (!stopped && !joined[link] && !rejoin[link] && formed && newer) begin
      joined[link] = 1'b1;
      if (!(discarded_eoe[link] && discarded_stamp[link] == last[link])) begin
        model_raise(link, stamp);
      end
      model_accept(link, word, lost);
    end else if (stopped || !joined[link]) begin
      count[link][DISCARDED]++;
      discarded_eoe[link] = kind == 2'b10;
      discarded_stamp[link] = stamp;
    end else if (!formed) begin
      count[link][MALFORMED]++;
      model_raise(link, last[link] + 1);
    end else if (!newer) begin
      count[link][STAMP_ERRORS]++;
      model_raise(link, stamp);
    end else begin
      model_accept(link, word, lost);
    end
  endfunction

  // send a word and feed the model
  function automatic void send(input int link, input logic [63:0] word, input logic stopped);
    send_queue[link].push_back(word);
    model_word(link, word, stopped, 1'b0);
  endfunction

  function automatic logic [63:0] random_hit(input int link, input logic [11:0] stamp);
    return link_word(2'b01, stamp, 4'(link), 16'($urandom), 16'($urandom));
  endfunction

  // A stamp of hits and its end-of-event word.
  function automatic void send_stamp(input int link, input logic [11:0] stamp, input int hits,
                                     input logic stopped);
    for (int hit = 0; hit < hits; hit++) begin
      send(link, random_hit(link, stamp), stopped);
    end
    send(link, link_word(2'b10, stamp, 4'(link), '0, '0), stopped);
  endfunction

  // lane output check
  int lane_flits [2] = '{0, 0};
  flit_t lane_seen [2][$];

  always @(posedge clk_fast) begin
    for (int link = 0; link < 2; link++) begin
      if (rst_n && dut.lane_valid[link]) begin
        flit_t flit;
        flit.kind = dut.lane_kind[link];
        flit.mask = dut.lane_mask[link];
        flit.data = dut.lane_data[link];
        lane_flits[link]++;
        lane_seen[link].push_back(flit);
      end
    end
  end

  // Exact lane check: every flit, in order.
  task automatic check_lanes_exact();
    for (int link = 0; link < 2; link++) begin
      if (lane_seen[link].size() != expected[link].size()) begin
        fail($sformatf("lane %0d: %0d flits, expected %0d", link, lane_seen[link].size(),
                       expected[link].size()));
      end
      for (int index = 0; index < lane_seen[link].size() && index < expected[link].size(); index++) begin
        if (lane_seen[link][index] !== expected[link][index]) begin
          fail($sformatf("lane %0d flit %0d: %h, expected %h", link, index, lane_seen[link][index],
                         expected[link][index]));
          break;
        end
      end
    end
  endtask

  // net output check: copies per output and link in order, watermarks never move back
  flit_t net_expected [2][2][$];
  flit_t net_seen [2][2][$];
  logic [11:0] net_watermark [2];
  logic        net_watermark_seen [2] = '{1'b0, 1'b0};

  always @(posedge clk_fast) begin
    for (int output_index = 0; output_index < 2; output_index++) begin
      if (rst_n && net_valid[output_index] === 1'b1) begin
        flit_t flit;
        flit.kind = net_kind[output_index];
        flit.mask = {4'b0, net_mask[output_index]};
        flit.data = net_data[output_index];
        if (flit.kind == KIND_COPY) begin
          net_seen[output_index][flit.data[48]].push_back(flit);
        end else begin
          if (net_watermark_seen[output_index]
              && stamp_newer(net_watermark[output_index], flit.data[11:0])) begin
            fail($sformatf("net%0d watermark moved back to %h", output_index, flit.data[11:0]));
          end
          net_watermark[output_index] = flit.data[11:0];
          net_watermark_seen[output_index] = 1'b1;
        end
      end
    end
  end

  task automatic check_net();
    logic [11:0] last_watermark [2];
    logic        watermark_sent [2];
    for (int link = 0; link < 2; link++) begin
      watermark_sent[link] = 1'b0;
      for (int index = 0; index < expected[link].size(); index++) begin
        flit_t flit;
        flit = expected[link][index];
        if (flit.kind == KIND_WATERMARK) begin
          last_watermark[link] = flit.data[11:0];
          watermark_sent[link] = 1'b1;
        end
        for (int output_index = 0; output_index < 2; output_index++) begin
          logic [3:0] half;
          half = output_index == 0 ? flit.mask[3:0] : flit.mask[7:4];
          if (flit.kind == KIND_COPY && half != 0) begin
            flit_t routed;
            routed = flit;
            routed.mask = {4'b0, half};
            net_expected[output_index][link].push_back(routed);
          end
        end
      end
    end
    for (int output_index = 0; output_index < 2; output_index++) begin
      for (int link = 0; link < 2; link++) begin
        if (net_seen[output_index][link].size() != net_expected[output_index][link].size()) begin
          fail($sformatf("net%0d: %0d copies of link %0d, expected %0d", output_index,
                         net_seen[output_index][link].size(), link, net_expected[output_index][link].size()));
        end
        for (int index = 0; index < net_seen[output_index][link].size(); index++) begin
          if (index < net_expected[output_index][link].size()
              && net_seen[output_index][link][index] !== net_expected[output_index][link][index]) begin
            fail($sformatf("net%0d copy %0d of link %0d: %h, expected %h", output_index, index, link,
                           net_seen[output_index][link][index], net_expected[output_index][link][index]));
            break;
          end
        end
      end
      if (watermark_sent[0] && watermark_sent[1] && cfg_link_en == 2'b11) begin
        logic [11:0] oldest;
        oldest = stamp_newer(last_watermark[0], last_watermark[1]) ? last_watermark[1] : last_watermark[0];
        if (!net_watermark_seen[output_index] || net_watermark[output_index] != oldest) begin
          fail($sformatf("net%0d last watermark %h, expected %h", output_index, net_watermark[output_index],
                         oldest));
        end
      end
    end
  endtask

  // cfg bus
  task automatic cfg_write(input logic [5:0] address, input logic [31:0] data);
    @(posedge clk_div4);
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_wr <= 1'b1;
    @(posedge clk_div4);
    cfg_wr <= 1'b0;
  endtask

  task automatic cfg_read(input logic [5:0] address, output logic [31:0] data);
    @(posedge clk_div4);
    cfg_addr <= address;
    cfg_rd <= 1'b1;
    @(posedge clk_div4);
    cfg_rd <= 1'b0;
    @(posedge clk_div4);
    data = cfg_rdata;
  endtask

  task automatic check_counters();
    logic [31:0] value;
    for (int link = 0; link < 2; link++) begin
      for (int index = 0; index < 7; index++) begin
        cfg_read({2'b00, 1'(link), 3'(index)}, value);
        if (value != 32'(count[link][index])) begin
          fail($sformatf("link %0d counter %0d reads %0d, expected %0d", link, index, value,
                         count[link][index]));
        end
      end
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_fast);
  endtask

  // Wait until both senders are empty and every expected flit has come out.
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((send_queue[0].size() > 0 || send_queue[1].size() > 0
            || lane_flits[0] < expected[0].size() || lane_flits[1] < expected[1].size())
           && waited < limit) begin
      @(posedge clk_fast);
      waited++;
    end
    wait_cycles(400);
  endtask

  task automatic start_run(input logic [11:0] start);
    @(posedge clk_div4);
    cfg_start_stamp <= start;
    // RUN follows START_STAMP, as two register writes at the top do
    repeat (2) @(posedge clk_div4);
    cfg_run <= 1'b1;
    model_run_start(0, start);
    model_run_start(1, start);
    wait_cycles(16);
  endtask

  // set-up
  task automatic setup(input logic [1:0] enable);
    for (int link = 0; link < 2; link++) begin
      model_reset(link);
      for (int bin = 0; bin < 256; bin++) begin
        logic [7:0] mask_a;
        logic [7:0] mask_b;
        mask_a = ($urandom_range(0, 4) == 0) ? 8'h00 : 8'($urandom);
        mask_b = ($urandom_range(0, 1) == 0) ? 8'h00 : 8'($urandom);
        table_entry[link][bin] = {8'($urandom), 16'($urandom), mask_b, 8'($urandom), 16'($urandom), mask_a};
      end
    end
    bin_model[0] = {4'd8, 16'h1234};
    bin_model[1] = {4'd7, 16'hC000};
    repeat (4) @(posedge clk_div4);
    rst_n <= 1'b1;
    lnk_rst_n <= 2'b11;
    repeat (4) @(posedge clk_div4);
    cfg_write(6'h07, {12'hABC, bin_model[0]});
    cfg_write(6'h0F, {12'hABC, bin_model[1]});
    cfg_link_en <= enable;
    wait_cycles(16);
  endtask

  // tests
  task automatic test_fullrate();
    logic [11:0] start;
    setup(2'b11);
    start = 12'h7FE;
    send_stamp(0, start - 12'd1, 3, 1'b1);
    send(1, random_hit(1, start - 12'd1), 1'b1);
    drain(2000);
    start_run(start);
    for (int stamp = 0; stamp < 40; stamp++) begin
      for (int link = 0; link < 2; link++) begin
        send_stamp(link, start + 12'(stamp), $urandom_range(0, 8), 1'b0);
      end
    end
    drain(20000);
    check_lanes_exact();
    check_net();
    check_counters();
  endtask

  task automatic test_join();
    logic [11:0] start;
    setup(2'b11);
    start = 12'h010;
    // link 0 joins cleanly, link 1 after the end-of-event word of an older stamp
    send_stamp(0, start - 12'd2, 1, 1'b1);
    send_stamp(0, start - 12'd1, 2, 1'b1);
    send_stamp(1, start - 12'd3, 1, 1'b1);
    drain(2000);
    start_run(start);
    // old words after the start are discarded too
    send(1, random_hit(1, start - 12'd2), 1'b0);
    send(1, link_word(2'b10, start - 12'd3, 4'd1, '0, '0), 1'b0);
    for (int stamp = 0; stamp < 4; stamp++) begin
      send_stamp(0, start + 12'(stamp), 2, 1'b0);
      send_stamp(1, start + 12'(stamp), 2, 1'b0);
    end
    // a stale end-of-event word and a malformed word once joined
    send(0, link_word(2'b10, start, 4'd0, '0, '0), 1'b0);
    send(1, link_word(2'b11, start + 12'd3, 4'd1, '0, '0), 1'b0);
    send_stamp(0, start + 12'd4, 1, 1'b0);
    send_stamp(1, start + 12'd4, 1, 1'b0);
    send_stamp(0, start + 12'd5, 1, 1'b0);
    send_stamp(1, start + 12'd5, 1, 1'b0);
    drain(20000);
    check_lanes_exact();
    check_counters();
  endtask

  task automatic test_stopped();
    logic [11:0] start;
    setup(2'b01);
    start = 12'hF00;
    // Words sent while stopped, with stamps newer than the coming start, must never appear.
    for (int stamp = 0; stamp < 6; stamp++) begin
      send_stamp(0, start + 12'(stamp), 4, 1'b1);
      send_stamp(1, start + 12'(stamp), 4, 1'b1);
    end
    drain(20000);
    if (lane_flits[0] != 0 || lane_flits[1] != 0) begin
      fail("flits left the lanes while stopped");
    end
    start_run(start);
    // link 1 is disabled, so everything it sends is discarded
    for (int stamp = 0; stamp < 6; stamp++) begin
      send_stamp(0, start + 12'(stamp), 2, 1'b0);
      send_stamp(1, start + 12'(stamp), 4, 1'b1);
    end
    drain(20000);
    check_lanes_exact();
    check_counters();
  endtask

  // Credits are held so that the pair buffer and then the FIFO fill up.
  task automatic test_overflow();
    logic [11:0] start;
    int sent;
    logic [31:0] overflow_count;
    logic [31:0] value;
    int reached;
    int index;
    logic horizon_seen;
    setup(2'b11);
    start = 12'h100;
    send_stamp(0, start - 12'd1, 0, 1'b1);
    drain(2000);
    start_run(start);
    sent = 1;
    net_hold = 2'b11;
    for (int stamp = 0; stamp < 12; stamp++) begin
      for (int hit = 0; hit < 4; hit++) begin
        send_queue[0].push_back(random_hit(0, start + 12'(stamp)));
        sent++;
      end
      send_queue[0].push_back(link_word(2'b10, start + 12'(stamp), 4'd0, '0, '0));
      sent++;
    end
    while (send_queue[0].size() > 0) begin
      @(posedge clk_fast);
    end
    wait_cycles(200);
    net_hold = '0;
    wait_cycles(200);

    // the first word written after the loss carries the lost flag
    send_queue[0].push_back(random_hit(0, start + 12'd12));
    send_queue[0].push_back(link_word(2'b10, start + 12'd12, 4'd0, '0, '0));
    sent += 2;
    wait_cycles(400);

    // words lost plus words checked make up every word sent
    cfg_read(6'h00, overflow_count);
    reached = 0;
    for (int counter = 1; counter < 7; counter++) begin
      if (counter == NO_ROUTE) begin
        continue;
      end
      cfg_read(6'(counter), value);
      reached += int'(value);
    end
    if (overflow_count == 0) begin
      fail("no overflow counted");
    end
    if (int'(overflow_count) + reached != sent) begin
      fail($sformatf("%0d sent, %0d overflowed, %0d reached the stamp checker", sent, overflow_count, reached));
    end

    // a watermark after the loss carries a valid horizon
    horizon_seen = 1'b0;
    for (int flit = 0; flit < lane_seen[0].size(); flit++) begin
      if (lane_seen[0][flit].kind == KIND_WATERMARK && lane_seen[0][flit].data[24]
          && lane_seen[0][flit].data[23:12] == start + 12'd12) begin
        horizon_seen = 1'b1;
      end
    end
    if (!horizon_seen) begin
      fail("no watermark carried the loss horizon");
    end

    // clear through the link-clock toggle
    cfg_write(6'h00, '0);
    wait_cycles(40);
    cfg_read(6'h00, value);
    if (value != 0) begin
      fail($sformatf("OVERFLOW reads %0d after clear", value));
    end
  endtask

  task automatic test_counters();
    logic [31:0] value;
    test_fullrate();
    // clear each counter, read BIN and unmapped addresses
    for (int link = 0; link < 2; link++) begin
      for (int counter = 1; counter < 7; counter++) begin
        cfg_write({2'b00, 1'(link), 3'(counter)}, 32'hFFFF_FFFF);
        cfg_read({2'b00, 1'(link), 3'(counter)}, value);
        if (value != 0) begin
          fail($sformatf("link %0d counter %0d reads %0d after clear", link, counter, value));
        end
      end
      cfg_read({2'b00, 1'(link), 3'd7}, value);
      if (value != {12'b0, bin_model[link]}) begin
        fail($sformatf("link %0d BIN reads %h", link, value));
      end
    end
    cfg_read(6'h10, value);
    if (value != 0) begin
      fail($sformatf("address 0x10 reads %h", value));
    end
    cfg_read(6'h3F, value);
    if (value != 0) begin
      fail($sformatf("address 0x3F reads %h", value));
    end
    // read data holds until the next read
    cfg_read(6'h0F, value);
    repeat (5) @(posedge clk_div4);
    if (cfg_rdata != {12'b0, bin_model[1]}) begin
      fail("cfg_rdata did not hold");
    end
  endtask

  // Latency from the FIFO output register to the lane output, in clk_fast cycles.
  int fast_cycle = 0;
  int issued_cycle = -1;
  int lane_cycles [$];

  always @(posedge clk_fast) begin
    fast_cycle++;
    if (dut.g_lane[0].u_lane.fifo_valid && !dut.g_lane[0].u_lane.fifo_discard && issued_cycle < 0) begin
      issued_cycle = fast_cycle;
    end
    if (dut.lane_valid[0]) begin
      lane_cycles.push_back(fast_cycle - issued_cycle);
    end
  end

  task automatic test_latency();
    logic [11:0] start;
    logic [63:0] word;
    logic [7:0]  bin;
    setup(2'b01);
    start = 12'h020;
    send_stamp(0, start - 12'd1, 0, 1'b1);
    drain(2000);
    start_run(start);
    word = random_hit(0, start);
    bin = 8'((word[45:30] - bin_model[0][15:0]) >> bin_model[0][19:16]);
    table_entry[0][bin][7:0] = 8'h81;
    table_entry[0][bin][39:32] = 8'h42;
    send(0, word, 1'b0);
    drain(2000);
    check_lanes_exact();
    if (lane_cycles.size() != 2 || lane_cycles[0] != 11 || lane_cycles[1] != 12) begin
      fail($sformatf("copies left %p cycles after the FIFO output register, expected 11 and 12", lane_cycles));
    end
  endtask

  // A link reset alone during a run: the lane rejoins at its first end-of-event word.
  task automatic test_linkreset();
    logic [11:0] start;
    setup(2'b11);
    start = 12'h400;
    send_stamp(0, start - 12'd1, 0, 1'b1);
    send_stamp(1, start - 12'd1, 0, 1'b1);
    drain(2000);
    start_run(start);
    for (int stamp = 0; stamp < 3; stamp++) begin
      send_stamp(0, start + 12'(stamp), 3, 1'b0);
      send_stamp(1, start + 12'(stamp), 3, 1'b0);
    end
    send(1, random_hit(1, start + 12'd3), 1'b0);
    drain(20000);
    lnk_rst_n[1] <= 1'b0;
    wait_cycles(40);
    for (int word = 0; word < 4; word++) begin
      send_queue[1].push_back(random_hit(1, start + 12'd3));
    end
    wait_cycles(40);
    lnk_rst_n[1] <= 1'b1;
    rejoin[1] = 1'b1;
    joined[1] = 1'b0;
    horizon_valid[1] = 1'b0;
    wait_cycles(40);
    send(1, random_hit(1, start + 12'd3), 1'b0);
    send_stamp(1, start + 12'd3, 0, 1'b0);
    send_stamp(0, start + 12'd3, 2, 1'b0);
    for (int stamp = 4; stamp < 7; stamp++) begin
      send_stamp(0, start + 12'(stamp), 3, 1'b0);
      send_stamp(1, start + 12'(stamp), 3, 1'b0);
    end
    drain(20000);
    check_lanes_exact();
    check_net();
    check_counters();
  endtask

  task automatic expect_link_counters(input int link, input string label);
    logic [31:0] value;
    for (int index = 0; index < 7; index++) begin
      cfg_read({2'b00, 1'(link), 3'(index)}, value);
      if (value != 0) begin
        fail($sformatf("%s: link %0d counter %0d reads %0d, expected 0", label, link, index, value));
      end
    end
  endtask

  // Link resets of 0.2 to 1.5 ns at random phases of the link clock, with
  // RUN at 0 and nothing sent after them. Words sent before each reset move
  // the FIFO pointers away from their start, and their counts are cleared.
  task automatic test_short_reset();
    setup(2'b11);
    for (int trial = 0; trial < 40; trial++) begin
      int link;
      int phase;
      int width;

      link = trial % 2;
      for (int word = 0; word < 3 + trial % 20; word++) begin
        send_queue[link].push_back(random_hit(link, 12'(trial)));
      end
      drain(2000);
      for (int index = 0; index < 7; index++) begin
        cfg_write({2'b00, 1'(link), 3'(index)}, '0);
      end
      wait_cycles(40);
      expect_link_counters(link, $sformatf("trial %0d before the reset", trial));

      phase = $urandom_range(0, 2 * LINK_HALF - 1);
      width = $urandom_range(200, 1500);
      if (link == 0) begin
        @(posedge lnk_clk0);
      end else begin
        @(posedge lnk_clk1);
      end
      #(phase);
      lnk_rst_n[link] = 1'b0;
      #(width);
      lnk_rst_n[link] = 1'b1;
      wait_cycles(400);
      expect_link_counters(link, $sformatf("trial %0d, %0d ps reset %0d ps after a lnk_clk%0d edge", trial, width,
                                           phase, link));
    end
    if (lane_flits[0] != 0 || lane_flits[1] != 0) begin
      fail("flits left the lanes with RUN at 0");
    end
  endtask

  // lnk_clk1 never starts. Its FIFO's write side keeps whatever pointer it
  // powered up with, here set by force, while every reset is asserted and
  // released. Link 1 must take no word, stopped or in a run.
  task automatic test_dead_clock();
    logic [5:0] power_up [5] = '{6'd63, 6'd12, 6'd34, 6'd5, 6'd0};

    link_clock_on[1] = 1'b0;
    setup(2'b11);
    foreach (power_up[state]) begin
      @(posedge clk_div4);
      rst_n <= 1'b0;
      lnk_rst_n <= 2'b00;
      force dut.g_lane[1].u_lane.u_fifo.write_gray = power_up[state];
      repeat (2) @(posedge clk_div4);
      release dut.g_lane[1].u_lane.u_fifo.write_gray;
      repeat (4) @(posedge clk_div4);
      rst_n <= 1'b1;
      lnk_rst_n <= 2'b11;
      wait_cycles(2000);
      expect_link_counters(1, $sformatf("write pointer at %0d from power-up, RUN at 0", power_up[state]));
    end

    cfg_write(6'h07, {12'hABC, bin_model[0]});
    cfg_write(6'h0F, {12'hABC, bin_model[1]});
    for (int index = 0; index < 7; index++) begin
      cfg_write({3'b001, 3'(index)}, '0);
    end
    start_run(12'h200);
    send_stamp(0, 12'h200, 2, 1'b0);
    send_stamp(0, 12'h201, 2, 1'b0);
    drain(4000);
    wait_cycles(2000);
    expect_link_counters(1, "in a run");
    if (lane_flits[1] != 0) begin
      fail($sformatf("lane 1 sent %0d flits with its clock stopped", lane_flits[1]));
    end
    if (lane_flits[0] != expected[0].size()) begin
      fail($sformatf("lane 0 sent %0d flits, expected %0d", lane_flits[0], expected[0].size()));
    end
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "fullrate";
    end
    lut_rdata[0] = '0;
    lut_rdata[1] = '0;
    rx_data[0] = '0;
    rx_data[1] = '0;
    case (test)
      "fullrate": test_fullrate();
      "join":     test_join();
      "stopped":  test_stopped();
      "overflow": test_overflow();
      "counters": test_counters();
      "latency":  test_latency();
      "linkreset": test_linkreset();
      "short_reset": test_short_reset();
      "dead_clock": test_dead_clock();
      default:    fail($sformatf("unknown test %s", test));
    endcase
    $display("test=%s lane flits %0d/%0d errors %0d", test, lane_flits[0], lane_flits[1], errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $error("time-out");
    $finish;
  end

endmodule

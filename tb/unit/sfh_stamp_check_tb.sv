// Unit bench of the stamp checker's loss cases, seen at two reorder buffers behind one partition
`timescale 1ps / 1ps

module sfh_stamp_check_tb;

  import sfh_pkg::*;

  localparam int FIFO_DEPTH = 24;
  localparam logic [63:0] ENTRY = {32'h0, 8'h00, 16'hC0DE, 8'hFF};

  // clocks
  // The core clocks come from one process, so that their rising edges share a
  // time step as the gated clocks of the clock generator do.
  logic clk_fast = 1'b0;
  logic clk_div2 = 1'b0;
  logic clk_div4 = 1'b0;
  logic lnk_clk0 = 1'b0;
  logic lnk_clk1 = 1'b0;
  int unsigned half_periods = 0;

  initial begin
    forever begin
      #444;
      half_periods++;
      clk_fast = (half_periods % 2) == 0;
      clk_div2 = (half_periods % 4) == 0;
      clk_div4 = (half_periods % 8) == 0;
    end
  end

  initial begin
    #137;
    forever begin
      lnk_clk0 = ~lnk_clk0;
      #1600;
    end
  end

  initial begin
    #911;
    forever begin
      lnk_clk1 = ~lnk_clk1;
      #1603;
    end
  end

  // partition
  logic        rst_n = 1'b0;
  logic [1:0]  rx_valid = '0;
  logic [63:0] rx_data [2];
  logic [1:0]  lut_req;
  logic [7:0]  lut_addr [2];
  logic [1:0]  net_valid;
  logic [1:0]  net_kind;
  logic [3:0]  net_mask [2];
  logic [63:0] net_data [2];
  logic [1:0]  net_credit = '0;
  logic [5:0]  cfg_addr = '0;
  logic        cfg_rd = 1'b0;
  logic [31:0] cfg_rdata;
  logic        run = 1'b0;
  logic [11:0] start_stamp = '0;
  logic [1:0]  link_en = '0;
  logic [9:0]  scan_out;

  sfh_ingress dut (
    .clk_fast        (clk_fast),
    .clk_div2        (clk_div2),
    .clk_div4        (clk_div4),
    .rst_n           (rst_n),
    .lnk_clk0        (lnk_clk0),
    .lnk_rst_n0      (1'b1),
    .rx0_valid       (rx_valid[0]),
    .rx0_data        (rx_data[0]),
    .lnk_clk1        (lnk_clk1),
    .lnk_rst_n1      (1'b1),
    .rx1_valid       (rx_valid[1]),
    .rx1_data        (rx_data[1]),
    .lut0_req        (lut_req[0]),
    .lut0_addr       (lut_addr[0]),
    .lut0_rdata      (ENTRY),
    .lut1_req        (lut_req[1]),
    .lut1_addr       (lut_addr[1]),
    .lut1_rdata      (ENTRY),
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
    .cfg_wr          (1'b0),
    .cfg_rd          (cfg_rd),
    .cfg_wdata       ('0),
    .cfg_rdata       (cfg_rdata),
    .cfg_run         (run),
    .cfg_start_stamp (start_stamp),
    .cfg_link_en     (link_en),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // Output 0 stands behind net0 and output 4 behind net1. Every copy reaches
  // both, since the single lookup entry routes it to all eight outputs.
  logic [1:0]         rob_valid;
  logic [1:0]         arr_credit = '0;
  logic [1:0][1:0]    arr_valid;
  logic [1:0][1:0]    arr_eoe;
  logic [1:0][127:0]  arr_data;
  logic [1:0][7:0][31:0] rob_counters;
  logic [1:0]         rob_stall;

  for (genvar h = 0; h < 2; h++) begin : g_output
    assign rob_valid[h] = net_valid[h] && (net_kind[h] == KIND_WATERMARK || net_mask[h][0]);

    sfh_rob u_rob (
      .clk_fast      (clk_fast),
      .clk_div2      (clk_div2),
      .clk_div4      (clk_div4),
      .rst_fast_n    (rst_n),
      .rst_div2_n    (rst_n),
      .rst_div4_n    (rst_n),
      .run           (run),
      .start_stamp   (start_stamp),
      .in_valid      (rob_valid[h]),
      .in_kind       (net_kind[h]),
      .in_data       (net_data[h]),
      .arr_valid     (arr_valid[h]),
      .arr_eoe       (arr_eoe[h]),
      .arr_data      (arr_data[h]),
      .arr_credit    (arr_credit[h]),
      .counter_clear (8'h00),
      .counters      (rob_counters[h]),
      .stall         (rob_stall[h])
    );
  end

  // errors
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, message);
    end
  endfunction

  // link senders
  // Every input from the bench changes 100 ps after the edge that launches
  // it, as a register's output would, so that no flop of the design can take
  // it on that same edge.
  logic [63:0] send_queue [2][$];

  task automatic send_next(input int link);
    #100;
    if (send_queue[link].size() > 0) begin
      rx_valid[link] = 1'b1;
      rx_data[link] = send_queue[link].pop_front();
    end else begin
      rx_valid[link] = 1'b0;
      rx_data[link] = '0;
    end
  endtask

  always @(posedge lnk_clk0) begin
    send_next(0);
  end

  always @(posedge lnk_clk1) begin
    send_next(1);
  end

  // Stage-2 receivers: three entries each, credit through a register. Holding
  // them backs the partition up into the link FIFOs.
  int         net_pending [2] = '{0, 0};
  logic [1:0] net_hold = '0;

  always @(posedge clk_fast) begin
    logic [1:0] credit;
    for (int h = 0; h < 2; h++) begin
      automatic int pending = net_pending[h] + int'(net_valid[h] === 1'b1);
      if (pending > 3) begin
        fail($sformatf("net%0d sent without a credit", h));
      end
      credit[h] = (pending > 0) && !net_hold[h];
      net_pending[h] = pending - int'(credit[h]);
    end
    #100;
    net_credit = credit;
  end

  // array: takes every beat at once and keeps at most eight credits out
  int          credits_given [2] = '{0, 0};
  int          beats_taken [2] = '{0, 0};
  logic [64:0] received [2][$];

  always @(posedge clk_div4) begin
    logic [1:0] credit;
    credit = '0;
    for (int h = 0; h < 2; h++) begin
      if (rst_n) begin
        credits_given[h] += int'(arr_credit[h]);
        beats_taken[h] += int'(arr_valid[h] != 2'b00);
        if (arr_valid[h][0]) begin
          received[h].push_back({arr_eoe[h][0], arr_data[h][63:0]});
        end
        if (arr_valid[h][1]) begin
          received[h].push_back({arr_eoe[h][1], arr_data[h][127:64]});
        end
        credit[h] = (credits_given[h] - beats_taken[h]) < 8;
      end
    end
    #100;
    arr_credit = credit;
  end

  // Expected outcome per stamp, the same at both outputs. A hit carries its
  // serial number in u and its link in the layer field.
  logic [11:0] first_stamp;
  int          stamp_count = 0;
  int          expected_copies [int][$];
  bit          expected_flag [int];
  int unsigned serial = 0;

  function automatic logic [63:0] link_word(input logic [1:0] kind, input logic [11:0] stamp,
                                            input int link, input logic [15:0] u);
    return {kind, stamp, 4'(link), u, 16'h0, 14'h0};
  endfunction

  function automatic int stamp_index(input logic [11:0] stamp);
    return int'(12'(stamp - first_stamp));
  endfunction

  function automatic void send_hit(input int link, input logic [11:0] stamp, input bit delivered);
    serial++;
    send_queue[link].push_back(link_word(2'b01, stamp, link, 16'(serial)));
    if (delivered) begin
      expected_copies[stamp_index(stamp)].push_back(int'(16'(serial)));
    end
  endfunction

  function automatic void send_eoe(input int link, input logic [11:0] stamp);
    send_queue[link].push_back(link_word(2'b10, stamp, link, 16'h0));
  endfunction

  function automatic void send_stamp(input int link, input logic [11:0] stamp, input int hits);
    for (int hit = 0; hit < hits; hit++) begin
      send_hit(link, stamp, 1'b1);
    end
    send_eoe(link, stamp);
  endfunction

  // stamps first_stamp .. last, with the flagged ones given by the caller
  function automatic void expect_stamps(input logic [11:0] last);
    stamp_count = stamp_index(last) + 1;
    for (int index = 0; index < stamp_count; index++) begin
      if (!expected_flag.exists(index)) begin
        expected_flag[index] = 1'b0;
      end
    end
  endfunction

  // partition registers
  task automatic after_div4_edge();
    @(posedge clk_div4);
    #100;
  endtask

  task automatic cfg_read(input logic [5:0] address, output logic [31:0] data);
    after_div4_edge();
    cfg_addr = address;
    cfg_rd = 1'b1;
    after_div4_edge();
    cfg_rd = 1'b0;
    after_div4_edge();
    data = cfg_rdata;
  endtask

  localparam int OVERFLOW = 0;
  localparam int HITS = 1;
  localparam int EOE = 2;
  localparam int MALFORMED = 3;
  localparam int STAMP_ERRORS = 4;
  localparam int DISCARDED = 6;

  task automatic expect_counter(input int link, input int index, input string name, input int value);
    logic [31:0] read_value;
    cfg_read({2'b00, 1'(link), 3'(index)}, read_value);
    if (read_value != 32'(value)) begin
      fail($sformatf("link %0d %s reads %0d, expected %0d", link, name, read_value, value));
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_fast);
  endtask

  task automatic wait_sent();
    while (send_queue[0].size() > 0 || send_queue[1].size() > 0) begin
      @(posedge clk_fast);
    end
    wait_cycles(200);
  endtask

  // set-up and run start
  task automatic setup(input logic [1:0] enable);
    repeat (4) after_div4_edge();
    rst_n = 1'b1;
    repeat (4) after_div4_edge();
    link_en = enable;
    wait_cycles(16);
  endtask

  task automatic start_run(input logic [11:0] start);
    after_div4_edge();
    start_stamp = start;
    first_stamp = start;
    repeat (2) after_div4_edge();
    run = 1'b1;
    wait_cycles(16);
  endtask

  // Wait for the end-of-event slot of the last stamp at both outputs, then
  // compare every stamp: copies as a set, count, flag, in stamp order.
  task automatic check_outputs();
    int waited;
    int copies [$];
    int index;
    logic [11:0] stamp;
    logic [63:0] slot;
    int eoe_seen [2];

    waited = 0;
    forever begin
      for (int h = 0; h < 2; h++) begin
        eoe_seen[h] = 0;
        foreach (received[h][i]) begin
          eoe_seen[h] += int'(received[h][i][64]);
        end
      end
      if ((eoe_seen[0] >= stamp_count && eoe_seen[1] >= stamp_count) || waited > 40000) begin
        break;
      end
      @(posedge clk_fast);
      waited++;
    end
    wait_cycles(400);

    for (int h = 0; h < 2; h++) begin
      index = 0;
      for (int n = 0; n < stamp_count; n++) begin
        stamp = first_stamp + 12'(n);
        copies.delete();
        while (index < received[h].size() && !received[h][index][64]) begin
          slot = received[h][index][63:0];
          if (slot[63:52] != stamp) begin
            fail($sformatf("output %0d: copy of stamp %h among the copies of %h", 4 * h, slot[63:52], stamp));
          end
          copies.push_back(int'(slot[47:32]));
          index++;
        end
        if (index >= received[h].size()) begin
          fail($sformatf("output %0d: stamp %h never closed", 4 * h, stamp));
          break;
        end
        slot = received[h][index][63:0];
        index++;
        if (slot[63:52] != stamp) begin
          fail($sformatf("output %0d: end-of-event of %h where %h was due", 4 * h, slot[63:52], stamp));
        end
        if (slot[50:46] != 5'(copies.size())) begin
          fail($sformatf("output %0d: stamp %h counts %0d copies, %0d drained", 4 * h, stamp, slot[50:46],
                         copies.size()));
        end
        if (slot[51] != expected_flag[n]) begin
          fail($sformatf("output %0d: stamp %h incomplete flag %0b, expected %0b", 4 * h, stamp, slot[51],
                         expected_flag[n]));
        end
        copies.sort();
        if (expected_copies.exists(n)) begin
          expected_copies[n].sort();
          if (copies != expected_copies[n]) begin
            fail($sformatf("output %0d: stamp %h drained copies %p, expected %p", 4 * h, stamp, copies,
                           expected_copies[n]));
          end
        end else if (copies.size() != 0) begin
          fail($sformatf("output %0d: stamp %h drained copies %p, expected none", 4 * h, stamp, copies));
        end
      end
      if (index != received[h].size()) begin
        fail($sformatf("output %0d: %0d slots after the last stamp", 4 * h, received[h].size() - index));
      end
      for (int counter = 1; counter <= 4; counter++) begin
        if (rob_counters[h][counter] != 0) begin
          fail($sformatf("output %0d: drop counter %0d reads %0d", 4 * h, counter, rob_counters[h][counter]));
        end
      end
    end
  endtask

  // The forced faults put back the first stamp checker rules, under which
  // these runs must fail.
  bit fault = 1'b0;

  // Case 1: a hit of S + 1 is lost at a full FIFO just after the end-of-event
  // word of S, and the lost flag lands on a repeat of that word. The stale
  // word raises the horizon to S + 1, so S + 1 drains flagged. Link 0 runs
  // alone, so that its watermarks alone move the outputs.
  task automatic test_lost_repeat();
    logic [11:0] start;
    logic [11:0] stamp;
    int occupied;
    int free;
    int read_position;

    setup(2'b01);
    if (fault) begin
      force dut.g_lane[0].u_lane.u_stamp_check.carry_loss = 1'b0;
    end
    start = 12'hFFE;
    send_eoe(0, start - 12'd1);
    wait_sent();
    start_run(start);
    send_stamp(0, start, 2);
    send_stamp(0, start + 12'd1, 2);
    wait_sent();

    // Hold the network until link 0 stops being read, then fill its FIFO so
    // that the end-of-event word of S takes the last entry.
    net_hold = 2'b11;
    stamp = start + 12'd2;
    for (int n = 0; n < 4; n++) begin
      send_stamp(0, stamp, 4);
      stamp++;
    end
    wait_sent();
    wait_cycles(300);
    read_position = int'(dut.g_lane[0].u_lane.u_fifo.read_position);
    wait_cycles(100);
    if (int'(dut.g_lane[0].u_lane.u_fifo.read_position) != read_position) begin
      fail("link 0 FIFO still read with the network held");
    end
    occupied = (int'(dut.g_lane[0].u_lane.u_fifo.write_position)
                - int'(dut.g_lane[0].u_lane.u_fifo.read_position_seen) + 2 * FIFO_DEPTH) % (2 * FIFO_DEPTH);
    free = FIFO_DEPTH - occupied;
    $display("link 0 FIFO holds %0d words with the network held", occupied);
    if (free < 1) begin
      fail("link 0 FIFO already full");
    end
    while (free > 9) begin
      send_stamp(0, stamp, 8);
      stamp++;
      free -= 9;
    end
    send_stamp(0, stamp, free - 1);
    send_hit(0, stamp + 12'd1, 1'b0);
    wait_sent();
    net_hold = 2'b00;
    wait_cycles(2000);

    // repeat of S, then S + 1 and two more stamps
    send_eoe(0, stamp);
    send_stamp(0, stamp + 12'd1, 3);
    send_stamp(0, stamp + 12'd2, 2);
    send_stamp(0, stamp + 12'd3, 2);
    expected_flag[stamp_index(stamp + 12'd1)] = 1'b1;
    expect_stamps(stamp + 12'd3);
    wait_sent();
    check_outputs();
    expect_counter(0, OVERFLOW, "OVERFLOW", 1);
    expect_counter(0, STAMP_ERRORS, "STAMP_ERRORS", 1);
    expect_counter(0, MALFORMED, "MALFORMED", 0);
    for (int h = 0; h < 2; h++) begin
      if (rob_counters[h][6] != 1) begin
        fail($sformatf("output %0d: INCOMPLETE reads %0d, expected 1", 4 * h, rob_counters[h][6]));
      end
    end
  endtask

  // Case 2: the end-of-event word of S and a hit of S + 1 arrive malformed,
  // then the rest of S + 1. The next accepted end-of-event word raises the
  // horizon to its own stamp, so both S and S + 1 drain flagged. Link 1 runs
  // alone, so the stage-1 switch takes its watermark from input 1 only.
  task automatic test_malformed();
    logic [11:0] start;
    logic [11:0] stamp;

    setup(2'b10);
    if (fault) begin
      force dut.g_lane[1].u_lane.u_stamp_check.pending_loss = 1'b0;
    end
    start = 12'h3A0;
    send_eoe(1, start - 12'd1);
    wait_sent();
    start_run(start);
    send_stamp(1, start, 2);
    send_stamp(1, start + 12'd1, 2);
    stamp = start + 12'd2;
    send_hit(1, stamp, 1'b1);
    send_hit(1, stamp, 1'b1);
    send_queue[1].push_back(link_word(2'b00, stamp, 1, 16'h0));
    serial++;
    send_queue[1].push_back(link_word(2'b11, stamp + 12'd1, 1, 16'(serial)));
    send_stamp(1, stamp + 12'd1, 2);
    send_stamp(1, stamp + 12'd2, 2);
    send_stamp(1, stamp + 12'd3, 2);
    expected_flag[stamp_index(stamp)] = 1'b1;
    expected_flag[stamp_index(stamp + 12'd1)] = 1'b1;
    expect_stamps(stamp + 12'd3);
    wait_sent();
    check_outputs();
    expect_counter(1, MALFORMED, "MALFORMED", 2);
    expect_counter(1, STAMP_ERRORS, "STAMP_ERRORS", 0);
    expect_counter(1, EOE, "EOE", 5);
  endtask

  // Case 3: link 0 sends part of START_STAMP while stopped and repeats the
  // end-of-event word of START_STAMP - 1 after RUN is set. The join is taken
  // as clean, so START_STAMP drains unflagged without the hits sent while
  // stopped. This is the limitation that the specification keeps.
  task automatic test_clean_join();
    logic [11:0] start;

    setup(2'b11);
    if (fault) begin
      force dut.g_lane[0].u_lane.u_stamp_check.discarded_eoe = 1'b0;
    end
    start = 12'h800;
    send_eoe(0, start - 12'd1);
    send_hit(0, start, 1'b0);
    send_hit(0, start, 1'b0);
    send_eoe(1, start - 12'd1);
    wait_sent();
    start_run(start);
    send_eoe(0, start - 12'd1);
    send_stamp(0, start, 2);
    send_stamp(0, start + 12'd1, 2);
    send_stamp(0, start + 12'd2, 2);
    send_stamp(1, start, 1);
    send_stamp(1, start + 12'd1, 1);
    send_stamp(1, start + 12'd2, 1);
    expect_stamps(start + 12'd2);
    wait_sent();
    check_outputs();
    expect_counter(0, DISCARDED, "DISCARDED", 4);
    expect_counter(0, STAMP_ERRORS, "STAMP_ERRORS", 0);
    expect_counter(0, HITS, "HITS", 6);
    expect_counter(1, DISCARDED, "DISCARDED", 1);
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "lost_repeat";
    end
    fault = $test$plusargs("fault");
    rx_data[0] = '0;
    rx_data[1] = '0;
    case (test)
      "lost_repeat": test_lost_repeat();
      "malformed":   test_malformed();
      "clean_join":  test_clean_join();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    if (errors == 0) begin
      $display("PASS %s", test);
      $finish;
    end else begin
      $display("FAIL %s: %0d errors", test, errors);
      $fatal(1, "%s failed", test);
    end
  end

  initial begin
    #(1_000_000_000);
    $fatal(1, "time-out");
  end

endmodule

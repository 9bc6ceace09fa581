// Unit testbench of sfh_rob, one run per +test=NAME

module sfh_rob_tb;

  import sfh_pkg::*;

  // clocks
  logic clk_fast = 1'b0;
  logic clk_div2 = 1'b0;
  logic clk_div4 = 1'b0;
  int unsigned half_period_count = 0;

  // The three clocks are set by one process, so that their rising edges fall
  // in the same time step as the gated clocks of the clock generator do.
  initial begin
    forever begin
      #444ps;
      half_period_count++;
      clk_fast = (half_period_count % 2) == 0;
      clk_div2 = (half_period_count % 4) == 0;
      clk_div4 = (half_period_count % 8) == 0;
    end
  end

  // DUT
  logic             rst_fast_n = 1'b0;
  logic             rst_div2_n = 1'b0;
  logic             rst_div4_n = 1'b0;
  logic             run = 1'b0;
  logic [11:0]      start_stamp = '0;
  logic             in_valid = 1'b0;
  logic             in_kind = 1'b0;
  logic [63:0]      in_data = '0;
  logic [1:0]       arr_valid;
  logic [1:0]       arr_eoe;
  logic [127:0]     arr_data;
  logic             arr_credit = 1'b0;
  logic [7:0]       counter_clear = '0;
  logic [7:0][31:0] counters;
  logic             stall;

  sfh_rob dut (
    .clk_fast(clk_fast),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .rst_fast_n(rst_fast_n),
    .rst_div2_n(rst_div2_n),
    .rst_div4_n(rst_div4_n),
    .run(run),
    .start_stamp(start_stamp),
    .in_valid(in_valid),
    .in_kind(in_kind),
    .in_data(in_data),
    .arr_valid(arr_valid),
    .arr_eoe(arr_eoe),
    .arr_data(arr_data),
    .arr_credit(arr_credit),
    .counter_clear(counter_clear),
    .counters(counters),
    .stall(stall)
  );

  localparam int COPIES = 0;
  localparam int LATE = 1;
  localparam int EARLY = 2;
  localparam int CLOSED = 3;
  localparam int FULL = 4;
  localparam int STAMPS = 5;
  localparam int INCOMPLETE = 6;
  localparam int BEATS = 7;

  string counter_name [8] = '{"COPIES", "LATE", "EARLY", "CLOSED", "FULL", "STAMPS", "INCOMPLETE", "BEATS"};

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("%0t ERROR %s", $time, message);
    end
  endfunction

  // flit driver, one flit per clk_fast cycle at most
  logic [64:0] flit_queue [$];

  always @(posedge clk_fast) begin
    if (flit_queue.size() > 0) begin
      logic [64:0] flit;
      flit = flit_queue.pop_front();
      in_valid <= 1'b1;
      in_kind <= flit[64];
      in_data <= flit[63:0];
    end else begin
      in_valid <= 1'b0;
      in_kind <= 1'b0;
      in_data <= '0;
    end
  end

  int          beats_total = 0;
  int          beats_counted = 0;
  int          credits_sampled = 0;
  int          credits_usable = 0;

  // Credit source. The array takes each beat at once and keeps at most eight
  // credits outstanding, or one in five cycles in the sparse mode.
  typedef enum {CREDIT_ALWAYS, CREDIT_NONE, CREDIT_SPARSE} credit_mode_t;
  credit_mode_t credit_mode = CREDIT_NONE;
  int unsigned div4_count = 0;
  logic        credit_room;

  assign credit_room = (credits_sampled + 32'(arr_credit) - beats_total) < 8;

  always @(posedge clk_div4) begin
    div4_count++;
    case (credit_mode)
      CREDIT_ALWAYS: arr_credit <= credit_room;
      CREDIT_NONE: arr_credit <= 1'b0;
      default: arr_credit <= credit_room && ((div4_count % 5) == 0);
    endcase
  end

  // Array monitor. A beat seen at edge k was launched at k - 1 against the
  // credit count of edges up to k - 2.
  logic [64:0] received [$];

  always @(posedge clk_div4) begin
    if (rst_div4_n) begin
      if (arr_valid != 2'b00) begin
        beats_total++;
        beats_counted++;
        if (beats_total > credits_usable) begin
          fail($sformatf("beat %0d sent with %0d credits", beats_total, credits_usable));
        end
        if (!arr_valid[0]) begin
          fail("beat with slot 1 valid and slot 0 empty");
        end
        received.push_back({arr_eoe[0], arr_data[63:0]});
        if (arr_valid[1]) begin
          received.push_back({arr_eoe[1], arr_data[127:64]});
        end
      end
      credits_usable = credits_sampled;
      if (arr_credit) begin
        credits_sampled++;
      end
    end
  end

  // drain activity, for the run without idle cycles
  logic measuring = 1'b0;
  int   drain_first = -1;
  int   drain_last = -1;
  int   drain_sends = 0;
  int   div2_count = 0;

  always @(posedge clk_div2) begin
    div2_count++;
    if (measuring && (dut.u_drain.send_copy || dut.u_drain.send_end)) begin
      if (drain_first < 0) begin
        drain_first = div2_count;
      end
      drain_last = div2_count;
      drain_sends++;
    end
  end

  // reference model
  logic [11:0] model_base;
  logic [11:0] model_mark;
  logic [11:0] model_newest;
  logic [11:0] model_horizon;
  logic        model_horizon_valid;
  logic        model_stall;
  logic [63:0] model_slot [8][$];
  logic [64:0] expected [$];
  int          model_counter [8];
  int unsigned copy_serial = 0;

  function automatic void model_raise(logic [11:0] stamp);
    if (!model_horizon_valid || stamp_newer(stamp, model_horizon)) begin
      model_horizon = stamp;
      model_horizon_valid = 1'b1;
    end
  endfunction

  function automatic void model_check_stall();
    logic [11:0] distance;
    distance = model_newest - model_base;
    if ((distance >= 12'd2040) && (distance <= 12'd4093)) begin
      model_stall = 1'b1;
    end
  endfunction

  function automatic void model_start(logic [11:0] stamp);
    model_base = stamp;
    model_mark = stamp - 12'd1;
    model_newest = stamp - 12'd1;
    model_horizon_valid = 1'b0;
    model_stall = 1'b0;
    for (int i = 0; i < 8; i++) begin
      model_slot[i].delete();
    end
  endfunction

  // copy with a serial number in the v and cell fields
  task automatic send_copy(logic [11:0] stamp);
    logic [63:0] data;
    logic [2:0]  slot;
    copy_serial++;
    data = {stamp, 4'd3, 16'hA5C3, copy_serial[31:0]};
    flit_queue.push_back({KIND_COPY, data});
    slot = stamp[2:0];
    if (model_stall) begin
      model_counter[EARLY]++;
      model_raise(stamp);
    end else if (stamp_newer(model_base, stamp)) begin
      model_counter[LATE]++;
    end else if ((stamp - model_base) >= 12'd8) begin
      model_counter[EARLY]++;
      model_raise(stamp);
    end else if (!stamp_newer(stamp, model_mark)) begin
      model_counter[CLOSED]++;
    end else if (model_slot[slot].size() == 16) begin
      model_counter[FULL]++;
      model_raise(stamp);
    end else begin
      model_counter[COPIES]++;
      model_slot[slot].push_back(data);
    end
    if (stamp_newer(stamp, model_newest)) begin
      model_newest = stamp;
    end
    model_check_stall();
  endtask

  task automatic send_watermark(logic [11:0] mark, logic [11:0] horizon = '0, logic horizon_valid = 1'b0);
    flit_queue.push_back({KIND_WATERMARK, 39'd0, horizon_valid, horizon, mark});
    model_mark = mark;
    if (horizon_valid) begin
      model_raise(horizon);
    end
  endtask

  task automatic wait_fast(int cycles);
    repeat (cycles) @(posedge clk_fast);
  endtask

  task automatic wait_flits();
    while (flit_queue.size() > 0) begin
      @(posedge clk_fast);
    end
    wait_fast(4);
  endtask

  // Drain the closed stamps in the model, then wait for the array to deliver them.
  task automatic settle(int timeout_cycles = 4000);
    int waited;
    wait_flits();
    while (!model_stall && !stamp_newer(model_base, model_mark)) begin
      logic [2:0] slot;
      logic       incomplete;
      slot = model_base[2:0];
      incomplete = model_horizon_valid && !stamp_newer(model_base, model_horizon);
      for (int i = 0; i < model_slot[slot].size(); i++) begin
        expected.push_back({1'b0, model_slot[slot][i]});
      end
      expected.push_back({1'b1, model_base, incomplete, 5'(model_slot[slot].size()), 46'd0});
      model_counter[STAMPS]++;
      if (incomplete) begin
        model_counter[INCOMPLETE]++;
      end
      model_slot[slot].delete();
      model_base = model_base + 12'd1;
      if (model_horizon_valid && stamp_newer(model_base, model_horizon)) begin
        model_horizon_valid = 1'b0;
      end
      if (stamp_newer(model_base - 12'd1, model_newest)) begin
        model_newest = model_base - 12'd1;
      end
    end
    waited = 0;
    while ((received.size() < expected.size()) && (waited < timeout_cycles)) begin
      @(posedge clk_fast);
      waited++;
    end
    wait_fast(64);
  endtask

  // RUN, START_STAMP and the counter clears come from clk_div4 registers at
  // the top, so they change shortly after a clk_div4 edge.
  task automatic after_div4_edge();
    @(posedge clk_div4);
    #100ps;
  endtask

  task automatic start_run(logic [11:0] stamp);
    after_div4_edge();
    start_stamp = stamp;
    after_div4_edge();
    run = 1'b1;
    model_start(stamp);
    repeat (2) @(posedge clk_div4);
  endtask

  task automatic stop_run();
    after_div4_edge();
    run = 1'b0;
    repeat (4) @(posedge clk_div4);
  endtask

  task automatic clear_counters();
    after_div4_edge();
    counter_clear = 8'hFF;
    after_div4_edge();
    counter_clear = 8'h00;
    for (int i = 0; i < 8; i++) begin
      model_counter[i] = 0;
    end
    beats_counted = 0;
  endtask

  // Compare the array slots and the counters with the model.
  task automatic check_results();
    if (received.size() != expected.size()) begin
      fail($sformatf("%0d slots received, %0d expected", received.size(), expected.size()));
    end
    foreach (expected[i]) begin
      if (i < received.size() && received[i] !== expected[i]) begin
        fail($sformatf("slot %0d: received eoe %0b %h, expected eoe %0b %h",
          i, received[i][64], received[i][63:0], expected[i][64], expected[i][63:0]));
      end
    end
    model_counter[BEATS] = beats_counted;
    for (int i = 0; i < 8; i++) begin
      if (counters[i] != 32'(model_counter[i])) begin
        fail($sformatf("%s is %0d, expected %0d", counter_name[i], counters[i], model_counter[i]));
      end
    end
    if (stall !== model_stall) begin
      fail($sformatf("stall is %0b, expected %0b", stall, model_stall));
    end
    $display("counters: COPIES %0d LATE %0d EARLY %0d CLOSED %0d FULL %0d STAMPS %0d INCOMPLETE %0d BEATS %0d",
      counters[0], counters[1], counters[2], counters[3], counters[4], counters[5], counters[6], counters[7]);
  endtask

  // Eight stamps across the wrap with 0 to 16 copies each, closed by one
  // watermark, must drain with no idle clk_div2 cycle.
  task automatic test_order();
    logic [11:0] base;
    int          copies [8];
    int          left;
    base = 12'd4092;
    credit_mode = CREDIT_ALWAYS;
    start_run(base);
    for (int round = 0; round < 3; round++) begin
      left = 0;
      for (int i = 0; i < 8; i++) begin
        copies[i] = (i == 3) ? 0 : $urandom_range(16, 1);
        left += copies[i];
      end
      while (left > 0) begin
        int i;
        i = $urandom_range(7, 0);
        if (copies[i] > 0) begin
          send_copy(base + 12'(i));
          copies[i]--;
          left--;
        end
      end
      wait_flits();
      measuring = 1'b1;
      drain_first = -1;
      drain_sends = 0;
      send_watermark(base + 12'd7);
      settle();
      measuring = 1'b0;
      if ((drain_last - drain_first + 1) != drain_sends) begin
        fail($sformatf("round %0d: %0d slots took %0d clk_div2 cycles", round, drain_sends, drain_last - drain_first + 1));
      end
      $display("round %0d: %0d slots in %0d clk_div2 cycles", round, drain_sends, drain_last - drain_first + 1);
      base = base + 12'd8;
    end
  endtask

  // Exact drop counts. The drain is held by withholding credits, so that D
  // stays put while closed copies arrive.
  task automatic test_drops();
    logic [11:0] base;
    base = 12'd500;
    start_run(base);
    for (int i = 0; i < 17; i++) begin
      send_copy(base);
    end
    repeat (3) send_copy(base + 12'd1);
    repeat (2) send_copy(base + 12'd7);
    send_copy(base - 12'd1);
    send_copy(base - 12'd300);
    send_watermark(base + 12'd1);
    wait_flits();
    repeat (2) send_copy(base + 12'd1);
    send_copy(base);
    repeat (4) send_copy(base + 12'd2);
    wait_flits();
    credit_mode = CREDIT_ALWAYS;
    settle();
    repeat (2) send_copy(base + 12'd1);
    send_copy(base + 12'd10);
    send_copy(base + 12'd9);
    send_watermark(base + 12'd9);
    settle();
  endtask

  // Watermark horizon, early and full drops and the clearing of the horizon
  // once D has passed it.
  task automatic test_horizon();
    logic [11:0] base;
    base = 12'd2040;
    credit_mode = CREDIT_ALWAYS;
    start_run(base);
    repeat (2) send_copy(base);
    send_copy(base + 12'd2);
    send_watermark(base, base + 12'd1, 1'b1);
    send_watermark(base + 12'd3);
    settle();
    for (int i = 0; i < 17; i++) begin
      send_copy(base + 12'd5);
    end
    send_copy(base + 12'd4);
    send_watermark(base + 12'd6);
    settle();
    send_copy(base + 12'd9);
    send_copy(base + 12'd16);
    send_watermark(base + 12'd12);
    settle();
    send_copy(base + 12'd13);
    send_watermark(base + 12'd20);
    settle();
  endtask

  // Withhold credits while stamps close, then return them one in five cycles.
  task automatic test_credit();
    logic [11:0] base;
    base = 12'd7;
    start_run(base);
    for (int i = 0; i < 6; i++) begin
      repeat (9) send_copy(base + 12'(i));
    end
    send_watermark(base + 12'd5);
    wait_fast(2000);
    if (beats_total != 0) begin
      fail($sformatf("%0d beats without credits", beats_total));
    end
    credit_mode = CREDIT_SPARSE;
    settle(40000);
  endtask

  // N - D of 2039 is allowed and 2040 stalls, so the copies right behind are
  // early. After the stall nothing drains until RUN falls and rises, and the
  // output then works again. A copy that takes N from D + 1999 to D + 2099
  // stalls it too.
  task automatic test_stall();
    logic [11:0] base;
    base = 12'd3000;
    credit_mode = CREDIT_ALWAYS;
    start_run(base);
    repeat (3) send_copy(base);
    send_copy(base + 12'd2039);
    wait_flits();
    wait_fast(8);
    if (stall) begin
      fail("stall at N - D = 2039");
    end
    send_copy(base + 12'd2040);
    repeat (2) send_copy(base + 12'd1);
    wait_flits();
    wait_fast(8);
    if (!stall) begin
      fail("no stall at N - D = 2040");
    end
    send_watermark(base + 12'd7);
    settle();
    check_results();
    stop_run();
    base = 12'd100;
    start_run(base);
    if (stall) begin
      fail("stall still set after a new run");
    end
    repeat (5) send_copy(base);
    send_watermark(base);
    settle();
    send_copy(base + 12'd2000);
    wait_flits();
    wait_fast(8);
    if (stall) begin
      fail("stall at N - D = 1999");
    end
    send_copy(base + 12'd2100);
    wait_flits();
    wait_fast(8);
    if (!stall) begin
      fail("no stall after N jumped to D + 2099");
    end
  endtask

  // Clearing RUN while slots wait for credits drops them. The new run starts
  // from its own stamp with empty slots.
  task automatic test_restart();
    logic [11:0] base;
    base = 12'd40;
    start_run(base);
    repeat (10) send_copy(base);
    repeat (10) send_copy(base + 12'd1);
    send_watermark(base + 12'd1);
    wait_flits();
    wait_fast(200);
    stop_run();
    credit_mode = CREDIT_ALWAYS;
    wait_fast(200);
    clear_counters();
    base = 12'd1032;
    start_run(base);
    repeat (16) send_copy(base);
    repeat (3) send_copy(base + 12'd1);
    send_copy(base - 12'd1);
    send_watermark(base + 12'd1);
    settle();
  endtask

  // run selection
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "order";
    end
    void'($urandom(1));
    repeat (10) @(posedge clk_div4);
    after_div4_edge();
    rst_fast_n = 1'b1;
    rst_div2_n = 1'b1;
    rst_div4_n = 1'b1;
    repeat (4) @(posedge clk_div4);
    case (test_name)
      "order": test_order();
      "drops": test_drops();
      "horizon": test_horizon();
      "credit": test_credit();
      "stall": test_stall();
      "restart": test_restart();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_results();
    if (errors == 0) begin
      $display("PASS %s", test_name);
      $finish;
    end else begin
      $fatal(1, "FAIL %s with %0d errors", test_name, errors);
    end
  end

  // watchdog
  initial begin
    #100ms;
    $fatal(1, "timeout");
  end

endmodule

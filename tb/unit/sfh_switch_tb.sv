// Unit bench of sfh_switch, one run per +test=NAME
module sfh_switch_tb;
  import sfh_pkg::*;

  localparam int SINGLE_DEPTH = 3;
  localparam int SINGLE_CREDITS = 2;
  localparam int SOURCE_CREDITS = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b0;
  logic [11:0] start_stamp = 12'd0;

  always #1 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  string test_name;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [63:0] copy_data(int source, int stamp, int serial);
    return {4'(source), 12'(stamp), 16'd0, 32'(serial)};
  endfunction

  function automatic logic [63:0] mark_data(int stamp, logic horizon_valid, int horizon);
    return {39'd0, horizon_valid, 12'(horizon), 12'(stamp)};
  endfunction

  function automatic logic at_or_past(logic [11:0] a, logic [11:0] b);
    return !stamp_newer(b, a);
  endfunction

  function automatic void fail(string message);
    $display("ERROR %0d: %s", cycle, message);
    errors++;
  endfunction

  // eight-port butterfly, planned depths and credits

  logic [7:0]       net_valid;
  logic [7:0]       net_kind;
  logic [7:0][7:0]  net_mask;
  logic [7:0][63:0] net_data;
  logic [7:0]       net_credit;
  logic [7:0]       net_pause;

  logic [3:0][1:0]       s1_out_valid;
  logic [3:0][1:0]       s1_out_kind;
  logic [3:0][1:0][3:0]  s1_out_mask;
  logic [3:0][1:0][63:0] s1_out_data;
  logic [3:0][1:0]       s1_out_credit;
  logic [3:0][1:0]       s2_in_credit;
  logic [3:0][1:0]       s2_out_valid;
  logic [3:0][1:0]       s2_out_kind;
  logic [3:0][1:0][1:0]  s2_out_mask;
  logic [3:0][1:0][63:0] s2_out_data;
  logic [3:0][1:0]       s2_out_credit;
  logic [3:0][1:0]       s3_in_credit;
  logic [3:0][1:0]       s3_out_valid;
  logic [3:0][1:0]       s3_out_kind;
  logic [3:0][1:0]       s3_out_mask;
  logic [3:0][1:0][63:0] s3_out_data;

  // stage 1, partition p takes links 2p and 2p+1
  for (genvar p = 0; p < 4; p++) begin : g_stage1
    sfh_switch #(.MASK_W(8), .DEPTH(2), .CREDITS(3)) u_switch (
      .clk(clk), .rst_n(rst_n), .run(run), .start_stamp(start_stamp),
      .in_enable(2'b11),
      .in_valid(net_valid[2*p +: 2]),
      .in_kind(net_kind[2*p +: 2]),
      .in_mask(net_mask[2*p +: 2]),
      .in_data(net_data[2*p +: 2]),
      .in_credit(net_credit[2*p +: 2]),
      .out_valid(s1_out_valid[p]),
      .out_kind(s1_out_kind[p]),
      .out_mask(s1_out_mask[p]),
      .out_data(s1_out_data[p]),
      .out_credit(s1_out_credit[p])
    );
  end

  // stage 2, switch 2q+h takes half h of partitions 2q and 2q+1
  for (genvar q = 0; q < 2; q++) begin : g_stage2_pair
    for (genvar h = 0; h < 2; h++) begin : g_stage2
      localparam int S = 2 * q + h;

      sfh_switch #(.MASK_W(4), .DEPTH(3), .CREDITS(2)) u_switch (
        .clk(clk), .rst_n(rst_n), .run(run), .start_stamp(start_stamp),
        .in_enable(2'b11),
        .in_valid({s1_out_valid[2*q+1][h], s1_out_valid[2*q][h]}),
        .in_kind({s1_out_kind[2*q+1][h], s1_out_kind[2*q][h]}),
        .in_mask({s1_out_mask[2*q+1][h], s1_out_mask[2*q][h]}),
        .in_data({s1_out_data[2*q+1][h], s1_out_data[2*q][h]}),
        .in_credit(s2_in_credit[S]),
        .out_valid(s2_out_valid[S]),
        .out_kind(s2_out_kind[S]),
        .out_mask(s2_out_mask[S]),
        .out_data(s2_out_data[S]),
        .out_credit(s2_out_credit[S])
      );

      // The stage-1 credits cross the partition boundary through one more
      // register, which makes that loop three cycles long.
      always @(posedge clk) begin
        if (!rst_n) begin
          s1_out_credit[2*q][h] <= 1'b0;
          s1_out_credit[2*q+1][h] <= 1'b0;
        end else begin
          s1_out_credit[2*q][h] <= s2_in_credit[S][0];
          s1_out_credit[2*q+1][h] <= s2_in_credit[S][1];
        end
      end
    end
  end

  // stage 3, switch 2h+b1 takes output b1 of both stage-2 switches of half h
  for (genvar h = 0; h < 2; h++) begin : g_stage3_half
    for (genvar b1 = 0; b1 < 2; b1++) begin : g_stage3
      localparam int S = 2 * h + b1;

      sfh_switch #(.MASK_W(2), .DEPTH(2), .CREDITS(0)) u_switch (
        .clk(clk), .rst_n(rst_n), .run(run), .start_stamp(start_stamp),
        .in_enable(2'b11),
        .in_valid({s2_out_valid[2+h][b1], s2_out_valid[h][b1]}),
        .in_kind({s2_out_kind[2+h][b1], s2_out_kind[h][b1]}),
        .in_mask({s2_out_mask[2+h][b1], s2_out_mask[h][b1]}),
        .in_data({s2_out_data[2+h][b1], s2_out_data[h][b1]}),
        .in_credit(s3_in_credit[S]),
        .out_valid(s3_out_valid[S]),
        .out_kind(s3_out_kind[S]),
        .out_mask(s3_out_mask[S]),
        .out_data(s3_out_data[S]),
        .out_credit(2'b00)
      );

      assign s2_out_credit[h][b1] = s3_in_credit[S][0];
      assign s2_out_credit[2+h][b1] = s3_in_credit[S][1];
    end
  end

  // network sources
  logic [72:0] net_queue [8][$];
  int          net_credits [8];

  always @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n) begin
        net_credits[k] = SOURCE_CREDITS;
        net_valid[k] <= 1'b0;
      end else begin
        logic [72:0] flit;
        int          credits;

        credits = net_credits[k] + int'(net_credit[k]);
        if (net_queue[k].size() > 0 && credits > 0 && !net_pause[k]) begin
          flit = net_queue[k].pop_front();
          net_valid[k] <= 1'b1;
          {net_kind[k], net_mask[k], net_data[k]} <= flit;
          credits--;
          net_record_send(k, flit);
        end else begin
          net_valid[k] <= 1'b0;
        end
        if (credits > SOURCE_CREDITS) begin
          fail($sformatf("source %0d got a credit it never spent", k));
        end
        net_credits[k] = credits;
      end
    end
  end

  // network scoreboard
  int          net_expected [8][8];
  int          net_received [8][8];
  int          net_last_serial [8][8];
  int          net_stamp_sent [8][4096];
  int          net_stamp_received [8][4096];
  logic [11:0] net_sink_mark [8];
  logic [11:0] net_source_mark [8];
  int          net_busy_cycles [8];
  logic [11:0] net_horizon_pending [8][$];
  int          net_marks_seen [8];

  task automatic net_clear();
    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 8; k++) begin
        net_expected[j][k] = 0;
        net_received[j][k] = 0;
        net_last_serial[j][k] = -1;
      end
      for (int s = 0; s < 4096; s++) begin
        net_stamp_sent[j][s] = 0;
        net_stamp_received[j][s] = 0;
      end
      net_sink_mark[j] = start_stamp - 12'd1;
      net_source_mark[j] = start_stamp - 12'd1;
      net_busy_cycles[j] = 0;
      net_marks_seen[j] = 0;
      net_horizon_pending[j].delete();
    end
  endtask

  function automatic void net_record_send(int k, logic [72:0] flit);
    logic        kind;
    logic [7:0]  mask;
    logic [63:0] data;

    {kind, mask, data} = flit;
    if (kind == KIND_COPY) begin
      for (int j = 0; j < 8; j++) begin
        if (mask[j]) begin
          net_expected[j][k]++;
          net_stamp_sent[j][data[59:48]]++;
        end
      end
    end else begin
      net_source_mark[k] = data[11:0];
      if (data[24]) begin
        for (int j = 0; j < 8; j++) begin
          net_horizon_pending[j].push_back(data[23:12]);
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      for (int j = 0; j < 8; j++) begin
        logic        valid;
        logic        kind;
        logic        mask;
        logic [63:0] data;

        valid = s3_out_valid[j/2][j%2];
        kind = s3_out_kind[j/2][j%2];
        mask = s3_out_mask[j/2][j%2];
        data = s3_out_data[j/2][j%2];

        if (valid) begin
          net_busy_cycles[j]++;
        end

        if (valid && kind == KIND_COPY) begin
          int source;
          int serial;

          source = int'(data[63:60]);
          serial = int'(data[31:0]);
          if (!mask) begin
            fail($sformatf("output %0d copy without its mask bit", j));
          end
          if (serial <= net_last_serial[j][source]) begin
            fail($sformatf("output %0d source %0d serial %0d after %0d", j, source, serial,
                           net_last_serial[j][source]));
          end
          net_last_serial[j][source] = serial;
          net_received[j][source]++;
          net_stamp_received[j][data[59:48]]++;
        end

        if (valid && kind == KIND_WATERMARK) begin
          logic [11:0] mark;
          logic [11:0] stamp;

          mark = data[11:0];
          net_marks_seen[j]++;
          if (mask || data[63:25] != '0) begin
            fail($sformatf("output %0d watermark with stray bits %h", j, data));
          end
          if (!stamp_newer(mark, net_sink_mark[j])) begin
            fail($sformatf("output %0d watermark %0d not newer than %0d", j, mark, net_sink_mark[j]));
          end

          // every copy up to the watermark must be in
          stamp = net_sink_mark[j];
          while (stamp != mark) begin
            stamp = stamp + 12'd1;
            if (net_stamp_received[j][stamp] != net_stamp_sent[j][stamp]) begin
              fail($sformatf("output %0d watermark %0d overtook copies of stamp %0d (%0d of %0d in)", j, mark,
                             stamp, net_stamp_received[j][stamp], net_stamp_sent[j][stamp]));
            end
          end
          net_sink_mark[j] = mark;

          // every horizon sent must come along before a watermark passes it
          if (data[24]) begin
            for (int n = net_horizon_pending[j].size() - 1; n >= 0; n--) begin
              if (at_or_past(data[23:12], net_horizon_pending[j][n])) begin
                net_horizon_pending[j].delete(n);
              end
            end
          end
          for (int n = 0; n < net_horizon_pending[j].size(); n++) begin
            if (at_or_past(mark, net_horizon_pending[j][n])) begin
              fail($sformatf("output %0d watermark %0d passed horizon %0d unflagged", j, mark,
                             net_horizon_pending[j][n]));
            end
          end
        end
      end
    end
  end

  task automatic net_check_complete();
    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 8; k++) begin
        if (net_received[j][k] != net_expected[j][k]) begin
          fail($sformatf("output %0d has %0d copies of source %0d, expected %0d", j, net_received[j][k], k,
                         net_expected[j][k]));
        end
      end
    end
  endtask

  function automatic logic [2:0] bit_reverse(logic [2:0] value);
    return {value[0], value[1], value[2]};
  endfunction

  // Single switch bench. Its sinks can hold back credit returns.

  logic [1:0]       one_enable = 2'b11;
  logic [1:0]       one_valid;
  logic [1:0]       one_kind;
  logic [1:0][3:0]  one_mask;
  logic [1:0][63:0] one_data;
  logic [1:0]       one_in_credit;
  logic [1:0]       one_out_valid;
  logic [1:0]       one_out_kind;
  logic [1:0][1:0]  one_out_mask;
  logic [1:0][63:0] one_out_data;
  logic [1:0]       one_out_credit;

  sfh_switch #(.MASK_W(4), .DEPTH(SINGLE_DEPTH), .CREDITS(SINGLE_CREDITS)) u_single (
    .clk(clk), .rst_n(rst_n), .run(run), .start_stamp(start_stamp),
    .in_enable(one_enable),
    .in_valid(one_valid),
    .in_kind(one_kind),
    .in_mask(one_mask),
    .in_data(one_data),
    .in_credit(one_in_credit),
    .out_valid(one_out_valid),
    .out_kind(one_out_kind),
    .out_mask(one_out_mask),
    .out_data(one_out_data),
    .out_credit(one_out_credit)
  );

  // single-switch sources
  logic [68:0] one_queue [2][$];
  int          one_credits [2];
  logic [1:0]  one_pause = 2'b00;
  int          one_idle_percent = 0;
  logic [11:0] one_source_mark [2];

  // expected copies per output and input, as {mask half, data}
  logic [65:0] one_expected [2][2][$];

  always @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!rst_n) begin
        one_credits[i] = SINGLE_DEPTH;
        one_valid[i] <= 1'b0;
      end else begin
        logic [68:0] flit;
        int          credits;

        credits = one_credits[i] + int'(one_in_credit[i]);
        if (one_queue[i].size() > 0 && credits > 0 && !one_pause[i] && $urandom_range(99) >= one_idle_percent) begin
          flit = one_queue[i].pop_front();
          one_valid[i] <= 1'b1;
          {one_kind[i], one_mask[i], one_data[i]} <= flit;
          credits--;
          if (flit[68] == KIND_COPY) begin
            if (flit[65:64] != 2'b00) one_expected[0][i].push_back({flit[65:64], flit[63:0]});
            if (flit[67:66] != 2'b00) one_expected[1][i].push_back({flit[67:66], flit[63:0]});
          end else if (stamp_newer(flit[11:0], one_source_mark[i])) begin
            one_source_mark[i] = flit[11:0];
          end
        end else begin
          one_valid[i] <= 1'b0;
        end
        if (credits > SINGLE_DEPTH) begin
          fail($sformatf("single input %0d got a credit it never spent", i));
        end
        one_credits[i] = credits;
      end
    end
  end

  // single-switch sinks
  logic [1:0]  one_block = 2'b00;
  int          one_return_percent = 100;
  int          one_owed [2];
  int          one_copies [2];
  int          one_marks [2];
  logic [11:0] one_sink_mark [2];
  logic        one_sink_horizon_valid [2];
  logic [11:0] one_sink_horizon [2];
  logic [11:0] one_horizon_pending [2][$];
  int          one_horizon_birth [2][$];
  logic [1:0]  one_due_before = 2'b00;
  int          one_sources [2][$];
  int          one_horizon_crossed [2] = '{0, 0};

  always @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!rst_n) begin
        one_owed[h] = 0;
        one_out_credit[h] <= 1'b0;
      end else begin
        if (one_out_valid[h]) begin
          one_owed[h]++;
          if (one_owed[h] > SINGLE_CREDITS) begin
            fail($sformatf("single output %0d sent without a credit", h));
          end
          one_receive(h, one_out_kind[h], one_out_mask[h], one_out_data[h]);
        end
        if (one_owed[h] > 0 && !one_block[h] && $urandom_range(99) < one_return_percent) begin
          one_owed[h]--;
          one_out_credit[h] <= 1'b1;
        end else begin
          one_out_credit[h] <= 1'b0;
        end
      end
    end

    // a watermark due for two cycles must win the second if it has a credit
    if (rst_n) begin
      for (int h = 0; h < 2; h++) begin
        if (one_due_before[h] && u_single.mark_due[h] && u_single.credit_ok[h] && !u_single.mark_send[h]) begin
          fail($sformatf("single output %0d watermark due for a second cycle and not sent", h));
        end
        one_due_before[h] <= u_single.mark_due[h] && !u_single.mark_send[h];
        if (u_single.horizon_in[0] && u_single.mark_send[h] && u_single.horizon_covered[0]) begin
          one_horizon_crossed[h]++;
        end
      end
    end

    // horizons taken in by the switch in this cycle
    if (rst_n) begin
      for (int i = 0; i < 2; i++) begin
        if (u_single.horizon_in[i]) begin
          for (int h = 0; h < 2; h++) begin
            one_horizon_pending[h].push_back(u_single.head_data[i][23:12]);
            one_horizon_birth[h].push_back(cycle);
          end
        end
      end
    end
  end

  function automatic void one_receive(int h, logic kind, logic [1:0] mask, logic [63:0] data);
    if (kind == KIND_COPY) begin
      int source;

      source = int'(data[63:60]);
      one_copies[h]++;
      one_sources[h].push_back(source);
      if (source > 1 || one_expected[h][source].size() == 0) begin
        fail($sformatf("single output %0d unexpected copy %h", h, data));
      end else begin
        logic [65:0] expected;

        expected = one_expected[h][source].pop_front();
        if (expected != {mask, data}) begin
          fail($sformatf("single output %0d got %b %h, expected %b %h", h, mask, data, expected[65:64],
                         expected[63:0]));
        end
      end
    end else begin
      logic [11:0] mark;

      mark = data[11:0];
      one_marks[h]++;
      if (mask != '0 || data[63:25] != '0) begin
        fail($sformatf("single output %0d watermark with stray bits %h", h, data));
      end
      if (!stamp_newer(mark, one_sink_mark[h])) begin
        fail($sformatf("single output %0d watermark %0d not newer than %0d", h, mark, one_sink_mark[h]));
      end
      for (int i = 0; i < 2; i++) begin
        if (one_enable[i]) begin
          if (stamp_newer(mark, one_source_mark[i])) begin
            fail($sformatf("single output %0d watermark %0d ahead of input %0d at %0d", h, mark, i,
                           one_source_mark[i]));
          end
          for (int n = 0; n < one_expected[h][i].size(); n++) begin
            if (at_or_past(mark, one_expected[h][i][n][59:48])) begin
              fail($sformatf("single output %0d watermark %0d overtook a copy of stamp %0d", h, mark,
                             one_expected[h][i][n][59:48]));
            end
          end
        end
      end
      one_sink_mark[h] = mark;
      one_sink_horizon_valid[h] = data[24];
      one_sink_horizon[h] = data[23:12];

      // A horizon taken in during the cycle a watermark left need not ride on
      // that watermark, which reaches the sink one cycle later.
      if (data[24]) begin
        for (int n = one_horizon_pending[h].size() - 1; n >= 0; n--) begin
          if (at_or_past(data[23:12], one_horizon_pending[h][n])) begin
            one_horizon_pending[h].delete(n);
            one_horizon_birth[h].delete(n);
          end
        end
      end
      for (int n = 0; n < one_horizon_pending[h].size(); n++) begin
        if (one_horizon_birth[h][n] < cycle - 1 && at_or_past(mark, one_horizon_pending[h][n])) begin
          fail($sformatf("single output %0d watermark %0d passed horizon %0d unflagged", h, mark,
                         one_horizon_pending[h][n]));
        end
      end
    end
  endfunction

  task automatic one_clear();
    for (int h = 0; h < 2; h++) begin
      one_copies[h] = 0;
      one_marks[h] = 0;
      one_sink_mark[h] = start_stamp - 12'd1;
      one_sink_horizon_valid[h] = 1'b0;
      one_horizon_pending[h].delete();
      one_horizon_birth[h].delete();
      for (int i = 0; i < 2; i++) begin
        one_expected[h][i].delete();
      end
    end
    for (int i = 0; i < 2; i++) begin
      one_source_mark[i] = start_stamp - 12'd1;
    end
  endtask

  task automatic one_copy(int input_index, logic [3:0] mask, int stamp, int serial);
    one_queue[input_index].push_back({KIND_COPY, mask, copy_data(input_index, stamp, serial)});
  endtask

  task automatic one_mark(int input_index, int stamp, logic horizon_valid = 1'b0, int horizon = 0);
    one_queue[input_index].push_back({KIND_WATERMARK, 4'd0, mark_data(stamp, horizon_valid, horizon)});
  endtask

  task automatic one_wait_idle(int limit);
    int waited;

    waited = 0;
    while ((one_queue[0].size() > 0 || one_queue[1].size() > 0 || one_valid != 2'b00 || one_out_valid != 2'b00 ||
            u_single.g_input[0].u_buffer.head_valid || u_single.g_input[1].u_buffer.head_valid ||
            u_single.mark_due != 2'b00) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic expect_equal(string what, int actual, int expected);
    if (actual != expected) begin
      fail($sformatf("%s is %0d, expected %0d", what, actual, expected));
    end else begin
      $display("%s = %0d", what, actual);
    end
  endtask

  // tests

  task automatic start_run(int stamp);
    start_stamp = 12'(stamp);
    @(posedge clk);
    net_clear();
    one_clear();
    run <= 1'b1;
    repeat (3) @(posedge clk);
  endtask

  // Every source sends one copy per cycle on a permutation that never
  // collides in the butterfly, so every output must be busy every cycle.
  task automatic test_throughput();
    int window_start;
    int window_end;

    start_run(0);
    for (int t = 0; t < 2000; t++) begin
      logic [2:0] offset;

      offset = 3'(t * 5 + t / 3);
      for (int k = 0; k < 8; k++) begin
        logic [2:0] output_index;

        output_index = bit_reverse(3'(k)) ^ offset;
        net_queue[k].push_back({KIND_COPY, 8'(1 << output_index), copy_data(k, 1, t)});
      end
    end
    repeat (100) @(posedge clk);
    window_start = cycle;
    for (int j = 0; j < 8; j++) net_busy_cycles[j] = 0;
    repeat (1500) @(posedge clk);
    window_end = cycle;
    for (int j = 0; j < 8; j++) begin
      expect_equal($sformatf("output %0d busy cycles of %0d", j, window_end - window_start), net_busy_cycles[j],
                   window_end - window_start);
    end
    repeat (500) @(posedge clk);
    net_check_complete();
  endtask

  // Copies to both halves from input 0 while output 1 returns no credit:
  // the first two go to both outputs, the third only to output 0, and the
  // fourth must wait behind it. Input 1 keeps output 0 busy meanwhile.
  task automatic test_replicate();
    start_run(0);
    one_block = 2'b10;
    for (int n = 0; n < 4; n++) one_copy(0, 4'b0101, 1, n);
    for (int n = 0; n < 10; n++) one_copy(1, 4'b0001, 1, n);
    repeat (40) @(posedge clk);
    expect_equal("output 0 copies while output 1 is held", one_copies[0], 13);
    expect_equal("output 1 copies while held", one_copies[1], 2);
    expect_equal("input 0 copies still due at output 0", one_expected[0][0].size(), 1);
    expect_equal("input 0 copies still due at output 1", one_expected[1][0].size(), 2);
    one_block = 2'b00;
    one_wait_idle(200);
    expect_equal("output 0 copies", one_copies[0], 14);
    expect_equal("output 1 copies", one_copies[1], 4);
  endtask

  // Random masks, stamps and watermarks on both benches, with held and late
  // credits on the single switch.
  task automatic test_order();
    int serial [8];

    start_run(100);
    one_return_percent = 40;
    one_idle_percent = 20;
    for (int k = 0; k < 8; k++) serial[k] = 0;
    for (int stamp = 100; stamp < 160; stamp++) begin
      for (int k = 0; k < 8; k++) begin
        int copies;

        copies = $urandom_range(6);
        for (int n = 0; n < copies; n++) begin
          logic [7:0] mask;

          mask = 8'(1 << $urandom_range(7)) | ($urandom_range(1) == 1 ? 8'(1 << $urandom_range(7)) : 8'd0);
          net_queue[k].push_back({KIND_COPY, mask, copy_data(k, stamp, serial[k])});
          if (k < 2) begin
            one_copy(k, 4'(mask) == 4'd0 ? 4'b0001 : 4'(mask), stamp, serial[k]);
          end
          serial[k]++;
        end
        if ($urandom_range(3) == 0) begin
          net_queue[k].push_back({KIND_WATERMARK, 8'd0, mark_data(stamp, 1'b1, stamp + $urandom_range(2))});
        end else begin
          net_queue[k].push_back({KIND_WATERMARK, 8'd0, mark_data(stamp, 1'b0, 0)});
        end
        if (k < 2) begin
          one_mark(k, stamp, $urandom_range(3) == 0, stamp + $urandom_range(2));
        end
      end
      net_pause = 8'($urandom);
      repeat (8) @(posedge clk);
    end
    net_pause = '0;
    one_wait_idle(3000);
    repeat (50) @(posedge clk);
    net_check_complete();
    begin
      int delivered;
      int marks;

      delivered = 0;
      marks = 0;
      for (int j = 0; j < 8; j++) begin
        marks += net_marks_seen[j];
        for (int k = 0; k < 8; k++) delivered += net_received[j][k];
      end
      $display("network copies delivered = %0d, watermarks delivered = %0d", delivered, marks);
      $display("single switch copies delivered = %0d, watermarks delivered = %0d", one_copies[0] + one_copies[1],
               one_marks[0] + one_marks[1]);
    end
    for (int j = 0; j < 8; j++) begin
      expect_equal($sformatf("network output %0d last watermark", j), int'(net_sink_mark[j]), 159);
    end
    for (int h = 0; h < 2; h++) begin
      expect_equal($sformatf("single output %0d copies due", h), one_expected[h][0].size() + one_expected[h][1].size(),
                   0);
      expect_equal($sformatf("single output %0d last watermark", h), int'(one_sink_mark[h]), 159);
    end
  endtask

  // Input 1 is disabled and its older watermarks must not hold the output back.
  task automatic test_watermark();
    one_enable = 2'b01;
    start_run(4090);
    one_mark(1, 4090);
    one_mark(0, 4092);
    one_wait_idle(100);
    expect_equal("output 0 watermark, input 1 disabled", int'(one_sink_mark[0]), 4092);
    expect_equal("output 1 watermark, input 1 disabled", int'(one_sink_mark[1]), 4092);
    one_mark(1, 4091);
    one_mark(0, 3);
    one_wait_idle(100);
    expect_equal("output 0 watermark across the wrap", int'(one_sink_mark[0]), 3);
    expect_equal("watermarks on output 0", one_marks[0], 2);

    // both enabled, the older input sets the pace
    run <= 1'b0;
    repeat (10) @(posedge clk);
    one_enable = 2'b11;
    start_run(200);
    one_mark(0, 230);
    one_wait_idle(100);
    expect_equal("watermarks while input 1 is at the start", one_marks[0] + one_marks[1], 0);
    one_mark(1, 225);
    one_wait_idle(100);
    expect_equal("output 1 watermark, both enabled", int'(one_sink_mark[1]), 225);
    one_mark(1, 240);
    one_wait_idle(100);
    expect_equal("output 0 watermark, both enabled", int'(one_sink_mark[0]), 230);

    // copies from both inputs fill every cycle of output 0 while the
    // watermark moves, so it has to take its turn
    one_sources[0].delete();
    for (int n = 0; n < 40; n++) begin
      one_copy(0, 4'b0001, 300, 2 * n);
      one_copy(1, 4'b0001, 300, 2 * n + 1);
      if (n % 10 == 5) begin
        one_mark(0, 231 + n);
        one_mark(1, 241 + n);
      end
    end
    one_wait_idle(300);
    expect_equal("output 0 watermark under full copy load", int'(one_sink_mark[0]), 266);
    expect_equal("output 0 copies under full copy load", one_copies[0], 80);
    begin
      int from_one;

      from_one = 0;
      for (int n = 0; n < 40; n++) from_one += one_sources[0][n];
      expect_equal("input 1 copies among the first 40 under load", from_one, 20);
    end
  endtask

  // A horizon rides on watermarks until one at or past it has left on both
  // outputs, and no longer after that.
  task automatic test_horizon();
    start_run(10);
    one_mark(1, 20);
    one_mark(0, 12, 1'b1, 15);
    one_wait_idle(100);
    expect_equal("horizon valid on output 0 below it", int'(one_sink_horizon_valid[0]), 1);
    expect_equal("horizon carried", int'(one_sink_horizon[0]), 15);
    one_mark(0, 15);
    one_wait_idle(100);
    expect_equal("horizon valid on the watermark that reaches it", int'(one_sink_horizon_valid[1]), 1);
    one_mark(0, 16);
    one_wait_idle(100);
    expect_equal("horizon valid once past on both outputs", int'(one_sink_horizon_valid[0]), 0);

    // output 1 held: the horizon must stay until it has gone out there too
    for (int n = 0; n < SINGLE_CREDITS; n++) one_copy(0, 4'b0100, 17, n);
    one_block = 2'b10;
    one_wait_idle(50);
    one_mark(0, 17, 1'b1, 17);
    one_wait_idle(50);
    one_mark(0, 18);
    one_wait_idle(50);
    expect_equal("output 0 watermark with output 1 held", int'(one_sink_mark[0]), 18);
    expect_equal("horizon kept while output 1 is held", int'(one_sink_horizon_valid[0]), 1);
    one_block = 2'b00;
    one_wait_idle(50);
    expect_equal("output 1 watermark after release", int'(one_sink_mark[1]), 18);
    expect_equal("output 1 horizon after release", int'(one_sink_horizon_valid[1]), 1);
    one_mark(0, 19);
    one_wait_idle(50);
    expect_equal("horizon after release and a later watermark", int'(one_sink_horizon_valid[0]), 0);

    // A new horizon arrives on input 0 in the very cycle that a watermark
    // covering the old one leaves on output 0 while output 1 is held. Then
    // output 1 goes first past the new horizon, and output 0 must still
    // carry it afterwards.
    one_mark(1, 21);
    one_mark(0, 40, 1'b1, 22);
    one_wait_idle(50);
    for (int n = 0; n < SINGLE_CREDITS; n++) one_copy(1, 4'b0100, 50, n);
    one_block = 2'b10;
    one_wait_idle(50);
    one_mark(1, 22);
    repeat (2) @(posedge clk);
    one_mark(0, 41, 1'b1, 25);
    one_wait_idle(50);
    expect_equal("horizon arrivals in the cycle of a covering watermark", one_horizon_crossed[0], 1);
    for (int n = 0; n < SINGLE_CREDITS; n++) one_copy(1, 4'b0001, 50, n + 2);
    one_block = 2'b01;
    one_wait_idle(50);
    one_mark(1, 26);
    one_wait_idle(50);
    expect_equal("output 1 watermark past the new horizon", int'(one_sink_mark[1]), 26);
    one_block = 2'b00;
    one_wait_idle(50);
    expect_equal("output 0 watermark past the new horizon", int'(one_sink_mark[0]), 26);
    expect_equal("output 0 horizon on it", int'(one_sink_horizon[0]), 25);

    // random horizons on both inputs against the sink monitor
    one_return_percent = 50;
    for (int stamp = 42; stamp < 400; stamp++) begin
      for (int i = 0; i < 2; i++) begin
        if ($urandom_range(1) == 1) begin
          one_mark(i, stamp, $urandom_range(1) == 1, stamp - 3 + $urandom_range(6));
        end
      end
      if ($urandom_range(3) == 0) one_copy($urandom_range(1), 4'b0101, stamp + 1, stamp);
      repeat ($urandom_range(2)) @(posedge clk);
    end
    one_mark(0, 400);
    one_mark(1, 400);
    one_wait_idle(500);
    expect_equal("output 0 last watermark", int'(one_sink_mark[0]), 400);
  endtask

  // Clearing RUN drops what the buffers hold and returns every credit, and a
  // new run starts from its own START_STAMP.
  task automatic test_restart();
    start_run(50);
    one_block = 2'b11;
    for (int n = 0; n < 8; n++) one_copy(0, 4'b0101, 50, n);
    for (int n = 0; n < 8; n++) one_copy(1, 4'b0001, 50, n);
    repeat (30) @(posedge clk);
    expect_equal("copies out while both outputs are held", one_copies[0] + one_copies[1], 2 * SINGLE_CREDITS);
    run <= 1'b0;
    one_pause = 2'b11;
    repeat (20) @(posedge clk);
    expect_equal("input 0 credits back at the source", one_credits[0], SINGLE_DEPTH);
    expect_equal("input 1 credits back at the source", one_credits[1], SINGLE_DEPTH);
    expect_equal("copies out while stopped", one_copies[0] + one_copies[1], 2 * SINGLE_CREDITS);
    expect_equal("output 0 credits held by the receiver", u_single.g_credit[0].g_count.credits, 0);
    one_queue[0].delete();
    one_queue[1].delete();
    one_pause = 2'b00;
    one_block = 2'b00;
    repeat (10) @(posedge clk);
    expect_equal("output 0 credits after the receiver drains", u_single.g_credit[0].g_count.credits,
                 SINGLE_CREDITS);

    start_run(1000);
    one_mark(0, 1000);
    one_wait_idle(50);
    expect_equal("watermarks while input 1 is at the new start", one_marks[0] + one_marks[1], 0);
    one_copy(1, 4'b0101, 1001, 0);
    one_mark(1, 1001);
    one_wait_idle(50);
    expect_equal("output 0 watermark of the new run", int'(one_sink_mark[0]), 1000);
    expect_equal("output 1 copies of the new run", one_copies[1], 1);
  endtask

  // An input gets watermarks older than the one it holds, as a link sends
  // after a rejoin. The input keeps its stored mark, first with the older
  // mark still ahead of the switch watermark and then behind it.
  task automatic test_old_mark();
    start_run(100);
    one_mark(0, 110);
    one_mark(1, 105);
    one_wait_idle(100);
    expect_equal("output 0 watermark before the old marks", int'(one_sink_mark[0]), 105);

    one_mark(0, 107);
    one_wait_idle(100);
    expect_equal("input 0 stored mark after an older one", int'(u_single.input_mark[0]), 110);
    expect_equal("switch watermark after an older mark ahead of it", int'(u_single.switch_mark), 105);
    one_mark(1, 120);
    one_wait_idle(100);
    expect_equal("switch watermark once input 1 passes", int'(u_single.switch_mark), 110);
    expect_equal("output 0 watermark once input 1 passes", int'(one_sink_mark[0]), 110);
    expect_equal("output 1 watermark once input 1 passes", int'(one_sink_mark[1]), 110);

    // behind the switch watermark
    one_mark(1, 108);
    one_wait_idle(100);
    expect_equal("input 1 stored mark after one behind the switch", int'(u_single.input_mark[1]), 120);
    expect_equal("switch watermark after a mark behind it", int'(u_single.switch_mark), 110);
    for (int n = 0; n < 4; n++) one_copy(n % 2, 4'b0101, 121 + n, n);
    one_mark(0, 130);
    one_wait_idle(100);
    expect_equal("output 0 watermark after the mark behind", int'(one_sink_mark[0]), 120);
    expect_equal("output 1 watermark after the mark behind", int'(one_sink_mark[1]), 120);
    one_mark(1, 125);
    one_mark(1, 140);
    one_mark(0, 128);
    one_wait_idle(100);
    expect_equal("output 0 last watermark", int'(one_sink_mark[0]), 130);
    expect_equal("output 1 last watermark", int'(one_sink_mark[1]), 130);
    expect_equal("copies at output 0", one_copies[0], 4);
    expect_equal("copies at output 1", one_copies[1], 4);
  endtask

  // Link 2 rejoins at the end-of-event word of stamp S+4 after every output
  // has closed S+5, then every link sends S+6 to S+11. Stage-1 switch 1
  // keeps S+5 for that input and the outputs close every stamp.
  task automatic test_rejoin();
    int serial [8];
    int waited;

    start_run(700);
    for (int k = 0; k < 8; k++) serial[k] = 0;
    for (int stamp = 700; stamp < 706; stamp++) begin
      for (int k = 0; k < 8; k++) begin
        net_queue[k].push_back({KIND_COPY, 8'(1 << ((k + stamp) % 8)), copy_data(k, stamp, serial[k]++)});
        net_queue[k].push_back({KIND_WATERMARK, 8'd0, mark_data(stamp, 1'b0, 0)});
      end
    end
    repeat (200) @(posedge clk);
    for (int j = 0; j < 8; j++) begin
      expect_equal($sformatf("output %0d watermark before the rejoin", j), int'(net_sink_mark[j]), 705);
    end

    net_queue[2].push_back({KIND_WATERMARK, 8'd0, mark_data(704, 1'b1, 704)});
    repeat (20) @(posedge clk);
    expect_equal("stage-1 switch 1 stored mark of link 2 after the rejoin",
                 int'(g_stage1[1].u_switch.input_mark[0]), 705);
    expect_equal("stage-1 switch 1 watermark after the rejoin", int'(g_stage1[1].u_switch.switch_mark), 705);

    for (int stamp = 706; stamp < 712; stamp++) begin
      for (int k = 0; k < 8; k++) begin
        net_queue[k].push_back({KIND_COPY, 8'(1 << ((k + 3 * stamp) % 8)), copy_data(k, stamp, serial[k]++)});
        net_queue[k].push_back({KIND_WATERMARK, 8'd0, mark_data(stamp, 1'b0, 0)});
      end
    end
    waited = 0;
    while (waited < 2000) begin
      bit closed;

      closed = 1'b1;
      for (int j = 0; j < 8; j++) closed &= net_sink_mark[j] == 12'd711;
      if (closed) break;
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    for (int j = 0; j < 8; j++) begin
      expect_equal($sformatf("output %0d last watermark", j), int'(net_sink_mark[j]), 711);
    end
    net_check_complete();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "throughput";
    net_pause = '0;
    for (int i = 0; i < 2; i++) begin
      one_valid[i] = 1'b0;
      one_kind[i] = 1'b0;
      one_mask[i] = '0;
      one_data[i] = '0;
    end
    net_clear();
    one_clear();
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    case (test_name)
      "throughput": test_throughput();
      "replicate":  test_replicate();
      "order":      test_order();
      "watermark":  test_watermark();
      "horizon":    test_horizon();
      "restart":    test_restart();
      "old_mark":   test_old_mark();
      "rejoin":     test_rejoin();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0) begin
      $display("PASS %s", test_name);
      $finish;
    end else begin
      $display("FAIL %s: %0d errors", test_name, errors);
      $fatal(1, "%s failed", test_name);
    end
  end

endmodule

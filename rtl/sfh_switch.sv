// 2x2 replicating butterfly switch
//
// Each input head asks for the outputs whose half of its mask is set, and each
// output picks one asking copy round-robin, so a copy spanning both outputs
// can go to both in one cycle or keep its unserved half at the head. Watermark
// flits at a head are absorbed into per-input state, and the switch sends the
// oldest enabled input watermark on each output whenever it moves forward,
// carrying the newest stored loss horizon.
module sfh_switch
  import sfh_pkg::*;
#(
  parameter int MASK_W = 8,
  parameter int DEPTH = 2,
  parameter int CREDITS = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          run,
  input  logic [11:0]                   start_stamp,
  input  logic [1:0]                    in_enable,
  input  logic [1:0]                    in_valid,
  input  logic [1:0]                    in_kind,
  input  logic [1:0][MASK_W-1:0]        in_mask,
  input  logic [1:0][63:0]              in_data,
  output logic [1:0]                    in_credit,
  output logic [1:0]                    out_valid,
  output logic [1:0]                    out_kind,
  output logic [1:0][MASK_W/2-1:0]      out_mask,
  output logic [1:0][63:0]              out_data,
  input  logic [1:0]                    out_credit
);

  localparam int HALF = MASK_W / 2;

  // run control
  logic       run_q;
  logic       run_arbiter;
  logic       run_prev;
  logic       run_start;
  logic [11:0] start_prev;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      run_arbiter <= 1'b0;
      run_prev <= 1'b0;
      start_prev <= '0;
    end else begin
      run_q <= run;
      run_arbiter <= run;
      run_prev <= run_q;
      start_prev <= start_stamp - 12'd1;
    end
  end

  assign run_start = run_q && !run_prev;

  // The requests and retirements take RUN from a copy of their own, away
  // from the fan-out of the watermark logic.
  a_run_copy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    run_arbiter == run_q);

  // input buffers
  logic [1:0]             head_valid;
  logic [1:0]             head_kind;
  logic [1:0][MASK_W-1:0] head_mask;
  logic [1:0][63:0]       head_data;
  logic [1:0][1:0]        head_want;
  logic [1:0]             retire;
  logic [1:0][1:0]        grant;

  for (genvar i = 0; i < 2; i++) begin : g_input
    sfh_switch_buffer #(
      .MASK_W(MASK_W),
      .DEPTH(DEPTH)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(in_valid[i]),
      .in_kind(in_kind[i]),
      .in_mask(in_mask[i]),
      .in_data(in_data[i]),
      .in_credit(in_credit[i]),
      .head_valid(head_valid[i]),
      .head_kind(head_kind[i]),
      .head_mask(head_mask[i]),
      .head_data(head_data[i]),
      .head_want(head_want[i]),
      .retire(retire[i]),
      .served(grant[i])
    );
  end

  // output credits
  logic [1:0] credit_ok;
  logic [1:0] send;

  for (genvar h = 0; h < 2; h++) begin : g_credit
    if (CREDITS == 0) begin : g_free
      assign credit_ok[h] = 1'b1;

      // A receiver that always accepts must tie its credit input low.
      a_no_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !out_credit[h]);
    end else begin : g_count
      localparam int CREDIT_W = $clog2(CREDITS + 1);

      logic [CREDIT_W-1:0] credits;
      logic [CREDIT_W-1:0] credits_next;
      logic                credits_left;

      // The returned pulse is used in the cycle it arrives, which keeps the
      // credit loop at the hop lengths the buffer depths are sized for.
      assign credit_ok[h] = credits_left || out_credit[h];
      assign credits_next = credits + CREDIT_W'(out_credit[h]) - CREDIT_W'(send[h]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credits <= CREDIT_W'(CREDITS);
          credits_left <= 1'b1;
        end else begin
          credits <= credits_next;
          credits_left <= credits_next != '0;
        end
      end

      a_credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        credits <= CREDIT_W'(CREDITS));
      a_send_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        send[h] |-> credits != '0 || out_credit[h]);
    end
  end

  // stored input watermarks and horizons
  logic [1:0][11:0] input_mark;
  logic [1:0][11:0] input_horizon;
  logic [1:0]       input_horizon_valid;
  logic [1:0][1:0]  horizon_sent;
  logic [11:0]      switch_mark;
  logic [1:0][11:0] last_mark;
  logic [1:0]       mark_send;

  logic [1:0][11:0] input_mark_next;

  logic [1:0] absorb;
  logic [1:0] advance;
  logic [1:0] horizon_in;
  logic [1:0] horizon_covered;

  for (genvar i = 0; i < 2; i++) begin : g_mark
    logic [1:0] sent_next;
    logic       take_horizon;

    assign absorb[i] = run_q && head_valid[i] && head_kind[i] == KIND_WATERMARK;
    // A watermark older than the stored one, as a rejoin after a link reset
    // can send, leaves the stored one as it is.
    assign advance[i] = absorb[i] && stamp_newer(head_data[i][11:0], input_mark[i]);
    assign input_mark_next[i] = run_start ? start_prev : advance[i] ? head_data[i][11:0] : input_mark[i];
    assign horizon_in[i] = absorb[i] && head_data[i][24];
    assign horizon_covered[i] = input_horizon_valid[i] && !stamp_newer(input_horizon[i], switch_mark);
    assign take_horizon = !input_horizon_valid[i] || stamp_newer(head_data[i][23:12], input_horizon[i]);
    assign sent_next = horizon_sent[i] | (mark_send & {2{horizon_covered[i]}});

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        input_mark[i] <= '0;
        input_horizon[i] <= '0;
        input_horizon_valid[i] <= 1'b0;
        horizon_sent[i] <= '0;
      end else begin
        input_mark[i] <= input_mark_next[i];

        // A horizon that arrives while a watermark leaves was not in that
        // watermark, so it restarts the count of outputs it has reached.
        if (run_start) begin
          input_horizon_valid[i] <= 1'b0;
          horizon_sent[i] <= '0;
        end else if (horizon_in[i]) begin
          if (take_horizon) begin
            input_horizon[i] <= head_data[i][23:12];
          end
          input_horizon_valid[i] <= 1'b1;
          horizon_sent[i] <= '0;
        end else if (sent_next == 2'b11) begin
          input_horizon_valid[i] <= 1'b0;
          horizon_sent[i] <= '0;
        end else begin
          horizon_sent[i] <= sent_next;
        end
      end
    end
  end

  // Stored input watermarks never move back, which lets the due test below
  // compare for inequality only.
  for (genvar i = 0; i < 2; i++) begin : g_mark_check
    a_input_forward: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !run_start |-> !stamp_newer(input_mark[i], input_mark_next[i]));
  end

  // switch watermark
  // Which input holds the older mark is registered from the next marks, so
  // that the oldest-mark select is settled early in the cycle. Each pair of
  // candidates is compared beside the advance test, not after it.
  logic        one_older;
  logic        oldest_one;
  logic [11:0] oldest_mark;
  logic        one_older_next;

  always_comb begin
    case (advance)
      2'b01: one_older_next = stamp_newer(head_data[0][11:0], input_mark[1]);
      2'b10: one_older_next = stamp_newer(input_mark[0], head_data[1][11:0]);
      2'b11: one_older_next = stamp_newer(head_data[0][11:0], head_data[1][11:0]);
      default: one_older_next = one_older;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      one_older <= 1'b0;
    end else if (run_start) begin
      one_older <= 1'b0;
    end else begin
      one_older <= one_older_next;
    end
  end

  assign oldest_one = in_enable == 2'b10 || (in_enable == 2'b11 && one_older);

  always_comb begin
    oldest_mark = switch_mark;
    if (in_enable != 2'b00) begin
      oldest_mark = oldest_one ? input_mark[1] : input_mark[0];
    end
  end

  a_one_older: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    one_older == stamp_newer(input_mark[0], input_mark[1]));

  // The switch watermark only moves forward. An input that falls 2048 or
  // more stamps behind the other (a link silent for half a wrap) makes the
  // oldest mark look older than the one already sent, and the switch then
  // holds its watermark until RUN is set again. The reorder buffers stall on
  // the same link long before that, through the copies of the others.
  logic mark_forward;
  logic marks_frozen;
  logic mark_moves;

  assign mark_forward = (oldest_mark == switch_mark) || stamp_newer(oldest_mark, switch_mark);
  assign mark_moves = !marks_frozen && stamp_newer(oldest_mark, switch_mark);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_mark <= '0;
      marks_frozen <= 1'b0;
    end else if (run_start) begin
      switch_mark <= start_prev;
      marks_frozen <= 1'b0;
    end else if (!mark_forward) begin
      marks_frozen <= 1'b1;
    end else if (mark_moves) begin
      switch_mark <= oldest_mark;
    end
  end

  // outgoing horizon
  logic        horizon_valid;
  logic [11:0] horizon;

  always_comb begin
    horizon_valid = |input_horizon_valid;
    horizon = input_horizon[0];
    if (input_horizon_valid == 2'b10) begin
      horizon = input_horizon[1];
    end else if (input_horizon_valid == 2'b11 && stamp_newer(input_horizon[1], input_horizon[0])) begin
      horizon = input_horizon[1];
    end
  end

  // requests
  logic [1:0][1:0] request;

  for (genvar i = 0; i < 2; i++) begin : g_request
    assign request[i] = {2{run_arbiter && head_valid[i]}} & head_want[i];
  end

  // arbitration per output
  logic [1:0] priority_one;
  logic [1:0] mark_due;
  logic [1:0] mark_urgent;
  logic [1:0] copy_ok;

  for (genvar h = 0; h < 2; h++) begin : g_arbiter
    logic       switch_unsent;
    logic       due_held;
    logic       due_next;

    // A watermark is due while the switch watermark differs from the last
    // one sent. The flag and its second-cycle form (urgent) are registered
    // from the next values of both marks, which keeps the 12-bit compare off
    // the grant. Inequality is enough, because the switch watermark only
    // moves forward.
    assign switch_unsent = switch_mark != last_mark[h];
    assign due_held = mark_moves ? oldest_mark != last_mark[h] : switch_unsent;
    assign due_next = run && run_q && !run_start && (mark_send[h] ? mark_moves : due_held);

    // A copy that asks for this output loses it only to an urgent watermark
    // or for want of a credit.
    assign mark_send[h] = credit_ok[h] && (mark_urgent[h] || (mark_due[h] && !(request[0][h] || request[1][h])));
    assign copy_ok[h] = credit_ok[h] && !mark_urgent[h];

    assign grant[0][h] = copy_ok[h] && request[0][h] && (!request[1][h] || !priority_one[h]);
    assign grant[1][h] = copy_ok[h] && request[1][h] && (!request[0][h] || priority_one[h]);
    assign send[h] = mark_send[h] || grant[0][h] || grant[1][h];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_one[h] <= 1'b0;
        mark_due[h] <= 1'b0;
        mark_urgent[h] <= 1'b0;
        last_mark[h] <= '0;
      end else begin
        if (grant[0][h] || grant[1][h]) begin
          priority_one[h] <= grant[0][h];
        end
        mark_due[h] <= due_next;
        mark_urgent[h] <= due_next && mark_due[h] && !mark_send[h];
        if (run_start) begin
          last_mark[h] <= start_prev;
        end else if (mark_send[h]) begin
          last_mark[h] <= switch_mark;
        end
      end
    end

    a_due: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      mark_due[h] == (run_q && !run_start && switch_mark != last_mark[h]));

    // output register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[h] <= 1'b0;
        out_kind[h] <= KIND_COPY;
        out_mask[h] <= '0;
      end else begin
        out_valid[h] <= send[h];
        if (mark_send[h]) begin
          out_kind[h] <= KIND_WATERMARK;
          out_mask[h] <= '0;
        end else if (grant[1][h]) begin
          out_kind[h] <= KIND_COPY;
          out_mask[h] <= head_mask[1][h*HALF +: HALF];
        end else if (grant[0][h]) begin
          out_kind[h] <= KIND_COPY;
          out_mask[h] <= head_mask[0][h*HALF +: HALF];
        end
      end
    end

    // Payload has no reset: it is read only with out_valid.
    always_ff @(posedge clk) begin
      if (mark_send[h]) begin
        out_data[h] <= {39'd0, horizon_valid, horizon, switch_mark};
      end else if (grant[1][h]) begin
        out_data[h] <= head_data[1];
      end else if (grant[0][h]) begin
        out_data[h] <= head_data[0];
      end
    end

    a_mark_forward: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      mark_send[h] |-> stamp_newer(switch_mark, last_mark[h]));
  end

  // head retirement
  for (genvar i = 0; i < 2; i++) begin : g_retire
    assign retire[i] = !run_arbiter || (head_want[i] & ~grant[i]) == 2'b00;
  end

endmodule

// Unit testbench of the OVERFLOW counter and its Gray-coded copy
`timescale 1ps / 1ps

module sfh_ingress_overflow_tb;

  localparam int DIV4_HALF = 1776;
  localparam int LINK_HALF = 1600;
  localparam int SETTLE_EDGES = 40;

  // A bit of the copy that changed less than this before a clk_div4 edge is
  // taken at random by the bench's model of the synchroniser's first stage.
  localparam int SKEW = 1000;

  // clocks
  logic clk_div4 = 1'b0;
  logic lnk_clk = 1'b0;
  bit   link_clock_on = 1'b1;

  initial begin
    forever begin
      #(DIV4_HALF);
      clk_div4 = ~clk_div4;
    end
  end

  // The link clock stops low and starts again with a full low phase.
  initial begin
    #(237);
    forever begin
      #(LINK_HALF);
      if (link_clock_on || lnk_clk) begin
        lnk_clk = ~lnk_clk;
      end
    end
  end

  // resets as the lane and the partition make them
  logic rst_n = 1'b0;
  logic rst_div4_n;
  logic lnk_rst_n;

  always_ff @(posedge clk_div4) begin
    rst_div4_n <= rst_n;
  end

  sfh_reset_sync u_reset_lnk (
    .clk       (lnk_clk),
    .rst_in_n  (rst_n),
    .rst_out_n (lnk_rst_n)
  );

  // device under test
  logic        overflow = 1'b0;
  logic        clear = 1'b0;
  logic [31:0] value;

  sfh_ingress_overflow dut (
    .lnk_clk    (lnk_clk),
    .lnk_rst_n  (lnk_rst_n),
    .overflow   (overflow),
    .clk_div4   (clk_div4),
    .rst_div4_n (rst_div4_n),
    .clear      (clear),
    .value      (value)
  );

  // errors
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endfunction

  function automatic logic [31:0] from_gray(input logic [31:0] gray);
    logic [31:0] binary;
    for (int i = 0; i < 32; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  // one bit an edge
  a_gray_step: assert property (@(posedge lnk_clk) $onehot0(dut.count_gray ^ $past(dut.count_gray)))
    else fail($sformatf("count_gray went from %h to %h on one lnk_clk edge", $past(dut.count_gray),
                        dut.count_gray));

  // overflow events, one a lnk_clk edge while any are left
  int events_left = 0;
  int event_gap = 1;
  int event_phase = 0;

  always @(posedge lnk_clk) begin
    event_phase++;
    if (events_left > 0 && event_phase % event_gap == 0) begin
      overflow <= 1'b1;
      events_left--;
    end else begin
      overflow <= 1'b0;
    end
  end

  // last change of the copy
  logic [31:0] gray_before = '0;
  logic [31:0] gray_after = '0;
  time         gray_changed = 0;
  int          link_edges = 0;

  always @(posedge lnk_clk) begin
    link_edges++;
    #1;
    if (dut.count_gray !== gray_after) begin
      gray_before = gray_after;
      gray_after = dut.count_gray;
      gray_changed = $time;
    end
  end

  // Capture with skew: the value taken must lie between the two values of
  // the copy's last step.
  int captures_in_skew = 0;

  always @(posedge clk_div4) begin
    if ($time - gray_changed < SKEW) begin
      logic [31:0] taken;
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] decoded;

      taken = gray_after ^ ((gray_before ^ gray_after) & $urandom);
      decoded = from_gray(taken);
      low = from_gray(gray_before) < from_gray(gray_after) ? from_gray(gray_before) : from_gray(gray_after);
      high = from_gray(gray_before) < from_gray(gray_after) ? from_gray(gray_after) : from_gray(gray_before);
      captures_in_skew++;
      if (decoded < low || decoded > high) begin
        fail($sformatf("a clk_div4 edge %0d ps after the copy stepped from %0d to %0d can take %0d",
                       $time - gray_changed, from_gray(gray_before), from_gray(gray_after), decoded));
      end
    end
  end

  // Bound of the value read after the count drops: from the old count down
  // to the new one, and equal to it within SETTLE_EDGES lnk_clk edges.
  bit          watch_drop = 1'b0;
  logic [31:0] old_count;
  int          drop_edge;
  int          settle_edges;

  always @(posedge clk_div4) begin
    if (watch_drop) begin
      if (value > old_count) begin
        fail($sformatf("OVERFLOW reads %0d, above the old count %0d", value, old_count));
      end
      if (drop_edge >= 0 && value < dut.count) begin
        fail($sformatf("OVERFLOW reads %0d, below the new count %0d", value, dut.count));
      end
      if (drop_edge >= 0 && settle_edges < 0 && value == dut.count) begin
        settle_edges = link_edges - drop_edge;
      end
    end
  end

  always @(posedge lnk_clk) begin
    #2;
    if (watch_drop && drop_edge < 0 && dut.count < old_count) begin
      drop_edge = link_edges;
    end
  end

  task automatic watch_start();
    old_count = dut.count;
    drop_edge = -1;
    settle_edges = -1;
    watch_drop = 1'b1;
  endtask

  task automatic watch_end(input string label);
    watch_drop = 1'b0;
    if (drop_edge < 0) begin
      fail($sformatf("%s: the count never dropped from %0d", label, old_count));
    end else if (settle_edges < 0 || settle_edges > SETTLE_EDGES) begin
      fail($sformatf("%s: OVERFLOW settled %0d lnk_clk edges after the count dropped from %0d", label, settle_edges,
                     old_count));
    end else begin
      $display("%s: from %0d to %0d, settled %0d lnk_clk edges after the drop", label, old_count, dut.count,
               settle_edges);
    end
  endtask

  // stimulus
  task automatic start();
    repeat (4) @(posedge clk_div4);
    rst_n = 1'b1;
    repeat (8) @(posedge clk_div4);
  endtask

  task automatic count_to(input int target);
    events_left = target - int'(dut.count);
    event_gap = 1;
    wait (events_left == 0);
    repeat (12) @(posedge clk_div4);
    if (value != 32'(target)) begin
      fail($sformatf("OVERFLOW reads %0d, expected %0d", value, target));
    end
  endtask

  task automatic clear_pulse();
    @(posedge clk_div4);
    clear <= 1'b1;
    @(posedge clk_div4);
    clear <= 1'b0;
  endtask

  task automatic core_reset(input int width);
    @(posedge clk_div4);
    #(317);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  task automatic wait_link_edges(input int edges);
    repeat (edges) @(posedge lnk_clk);
  endtask

  // tests
  int counts [8] = '{5, 1025, 3000, 255, 4097, 6, 2048, 21845};

  // clears with the link clock running, quiet and while events go on
  task automatic test_clear();
    start();
    foreach (counts[n]) begin
      count_to(counts[n]);
      repeat (n) @(posedge lnk_clk);
      watch_start();
      clear_pulse();
      wait_link_edges(SETTLE_EDGES + 12);
      watch_end($sformatf("clear of %0d", counts[n]));
      if (value != 0) begin
        fail($sformatf("OVERFLOW reads %0d after the clear", value));
      end
    end

    // seventeen bits to walk down
    count_to(87381);
    watch_start();
    clear_pulse();
    wait_link_edges(SETTLE_EDGES + 12);
    watch_end("clear of 87381");

    count_to(3000);
    events_left = 200;
    event_gap = 2;
    clear_pulse();
    wait (events_left == 0);
    wait_link_edges(SETTLE_EDGES);
    repeat (3) @(posedge clk_div4);
    if (value != dut.count || value == 0) begin
      fail($sformatf("OVERFLOW reads %0d with a count of %0d after a clear among events", value, dut.count));
    end
    $display("clk_div4 edges within %0d ps of a step: %0d", SKEW, captures_in_skew);
  endtask

  // core resets with the link clock running
  task automatic test_reset();
    start();
    foreach (counts[n]) begin
      count_to(counts[n]);
      repeat (n) @(posedge lnk_clk);
      watch_start();
      core_reset(200 + 2000 * n);
      wait_link_edges(SETTLE_EDGES + 12);
      watch_end($sformatf("reset from %0d", counts[n]));
    end
    count_to(77);
    $display("clk_div4 edges within %0d ps of a step: %0d", SKEW, captures_in_skew);
  endtask

  // A clear or a core reset while the link clock is stopped waits for it,
  // and the value read stays at the old count meanwhile.
  task automatic test_stopped();
    start();
    foreach (counts[n]) begin
      bit by_reset;

      by_reset = n % 2 == 1;
      count_to(counts[n]);
      link_clock_on = 1'b0;
      repeat (4) @(posedge clk_div4);
      watch_start();
      if (by_reset) begin
        core_reset(500 + 1000 * n);
      end else begin
        clear_pulse();
      end
      repeat (40 + 3 * n) @(posedge clk_div4);
      if (value != 32'(counts[n])) begin
        fail($sformatf("OVERFLOW reads %0d with the link clock stopped, expected %0d", value, counts[n]));
      end
      #(113 * n);
      link_clock_on = 1'b1;
      wait_link_edges(SETTLE_EDGES + 12);
      watch_end($sformatf("%s of %0d with the link clock stopped", by_reset ? "reset" : "clear", counts[n]));
    end
    count_to(9);
    $display("clk_div4 edges within %0d ps of a step: %0d", SKEW, captures_in_skew);
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "clear";
    end
    case (test)
      "clear":   test_clear();
      "reset":   test_reset();
      "stopped": test_stopped();
      default:   fail($sformatf("unknown test %s", test));
    endcase
    $display("test=%s errors %0d", test, errors);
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

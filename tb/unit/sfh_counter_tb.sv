// Unit testbench of the saturating event counter
`timescale 1ns / 1ps

module sfh_counter_tb;

  localparam logic [31:0] NARROW_FULL = 32'h0000_FFFF;
  localparam int MISMATCHES_SHOWN = 8;

  // clock
  // Rising edges fall on odd nanoseconds. The tests act on even ones, where
  // nothing changes, so they need no event control to stay in step.
  localparam int PERIOD = 2;

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // counters
  // Both instances share their inputs. The 16-bit one stands in for the
  // 32-bit one wherever saturation is checked, because 2^32 events would
  // take hours.
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        event_in = 1'b0;
  logic [31:0] value;
  logic [15:0] narrow_value;

  sfh_counter #(.WIDTH(32)) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .event_in (event_in),
    .value    (value)
  );

  sfh_counter #(.WIDTH(16)) dut_narrow (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .event_in (event_in),
    .value    (narrow_value)
  );

  // events, on every edge or every other one
  bit events_on = 1'b0;
  bit alternate = 1'b0;

  always @(posedge clk) begin
    event_in <= events_on && !(alternate && event_in);
  end

  // reference counts
  logic [31:0] expected = '0;
  logic [15:0] narrow_expected = '0;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      expected <= '0;
      narrow_expected <= '0;
    end else if (event_in) begin
      if (expected != '1) begin
        expected <= expected + 1;
      end
      if (narrow_expected != '1) begin
        narrow_expected <= narrow_expected + 1;
      end
    end
  end

  // errors
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endfunction

  // every edge against the reference
  // Only the first few mismatches are shown, since a wrong carry leaves
  // every later count wrong.
  bit checking = 1'b0;
  int mismatches = 0;

  always @(negedge clk) begin
    if (checking && (value !== expected || narrow_value !== narrow_expected)) begin
      mismatches++;
      if (mismatches <= MISMATCHES_SHOWN) begin
        fail($sformatf("counts %h and %h, expected %h and %h", value, narrow_value, expected, narrow_expected));
      end
    end
  end

  // stimulus
  // Delays are kept to constants. A delay the simulator cannot bound away
  // from zero costs it time on every edge of the clock.
  task automatic next_edge(input int edges = 1);
    repeat (edges / 4096) #(PERIOD * 4096);
    repeat (edges % 4096 / 64) #(PERIOD * 64);
    repeat (edges % 64) #(PERIOD);
  endtask

  task automatic start();
    rst_n = 1'b0;
    next_edge(2);
    checking = 1'b1;
    rst_n = 1'b1;
  endtask

  task automatic set_events(input bit on, input bit every_other = 1'b0);
    events_on = on;
    alternate = every_other;
  endtask

  task automatic expect_counts(input logic [31:0] wide, input logic [15:0] narrow, input string label);
    if (value !== wide || narrow_value !== narrow) begin
      fail($sformatf("%s: counts %h and %h, expected %h and %h", label, value, narrow_value, wide, narrow));
    end
  endtask

  function automatic logic [15:0] narrow_of(input logic [31:0] count);
    return count > NARROW_FULL ? 16'hFFFF : count[15:0];
  endfunction

  // Runs until the reference reaches the target, with events on, and checks
  // both counts there. Long waits are delays rather than an event, because a
  // process waiting on an event costs the simulator time on every edge. A
  // count gains one at most per edge, so the delays never overshoot.
  task automatic reach(input logic [31:0] target);
    if (expected >= target) begin
      fail($sformatf("count %h is already at or past %h", expected, target));
      return;
    end
    while (expected != target) begin
      next_edge(target - expected > 8 ? int'(target - expected) - 4 : 1);
    end
    expect_counts(target, narrow_of(target), $sformatf("at %0d", target));
  endtask

  task automatic reach_around(input logic [31:0] boundary);
    for (logic [31:0] count = boundary - 2; count <= boundary + 2; count++) begin
      reach(count);
    end
  endtask

  // Clear or reset for a number of edges while events go on. The counts
  // read 0 after each of those edges and count again from the next one.
  task automatic pulse(input bit is_reset, input int edges, input string label);
    if (!event_in) begin
      fail($sformatf("%s: no event on the first edge", label));
    end
    if (is_reset) begin
      rst_n = 1'b0;
    end else begin
      clear = 1'b1;
    end
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      next_edge();
      expect_counts(0, 0, $sformatf("%s, edge %0d", label, edge_count));
    end
    rst_n = 1'b1;
    clear = 1'b0;
    for (int count = 1; count <= 3; count++) begin
      next_edge();
      expect_counts(32'(count), 16'(count), $sformatf("%s, %0d events after", label, count));
    end
  endtask

  task automatic finish_checks();
    if (mismatches > MISMATCHES_SHOWN) begin
      fail($sformatf("%0d edges with wrong counts in all", mismatches));
    end
  endtask

  // tests

  // Events on every edge through the top byte's first carry, then on every
  // other edge across three carries out of byte 0
  task automatic test_carry();
    logic [31:0] last;

    start();
    set_events(1'b1);
    reach(1);
    reach_around(32'h0000_0100);
    reach_around(32'h0000_0200);
    reach_around(32'h0001_0000);
    reach_around(32'h0002_0000);
    reach_around(32'h0100_0000);
    reach(32'h0100_0000 + 300);

    set_events(1'b1, 1'b1);
    reach_around(32'h0100_0200);
    reach_around(32'h0100_0300);
    reach_around(32'h0100_0400);
    set_events(1'b0);
    next_edge(2);
    last = expected;
    next_edge(8);
    expect_counts(last, 16'hFFFF, "events stopped");

    // clear and reset from the top count
    set_events(1'b1);
    next_edge(2);
    pulse(1'b0, 1, "clear from past 2^24");
    reach(32'h0000_0180);
    pulse(1'b1, 1, "reset");
    finish_checks();
  endtask

  // The 16-bit instance stops at 0xFFFF, under events on every edge and on
  // every other one, and leaves it only through a clear or a reset.
  task automatic test_saturate();
    start();
    set_events(1'b1);
    reach_around(32'h0000_FF00);
    reach_around(NARROW_FULL);
    next_edge(1000);
    expect_counts(NARROW_FULL + 1002, 16'hFFFF, "1000 events after 0xFFFF");

    set_events(1'b1, 1'b1);
    next_edge(301);
    expect_counts(expected, 16'hFFFF, "events on every other edge after 0xFFFF");
    if (expected != NARROW_FULL + 1002 + 150 && expected != NARROW_FULL + 1002 + 151) begin
      fail($sformatf("reference at %0d after 301 edges on every other edge", expected));
    end

    set_events(1'b1);
    next_edge(2);
    pulse(1'b0, 1, "clear at 0xFFFF");
    reach(NARROW_FULL + 10);
    pulse(1'b0, 2, "clear at 0xFFFF held");
    reach(NARROW_FULL + 10);
    pulse(1'b1, 1, "reset at 0xFFFF");
    reach_around(32'h0000_0100);
    finish_checks();
  endtask

  // A clear or reset beats an event on the same edge, at counts that leave
  // byte-full flags set, and when held for several edges.
  task automatic test_clear();
    logic [31:0] counts [5] = '{32'h0000_00FF, 1000, 32'h0000_01FF, 32'h0000_FFFF, 32'h0001_1170};

    start();
    set_events(1'b1);
    foreach (counts[n]) begin
      reach(counts[n]);
      pulse(1'b0, 1, $sformatf("clear at %0d", counts[n]));
      reach_around(32'h0000_0100);
    end

    reach(300);
    pulse(1'b0, 5, "clear held for 5 edges");
    reach(600);

    // clear with no events, then events again
    set_events(1'b0);
    next_edge(2);
    clear = 1'b1;
    next_edge();
    clear = 1'b0;
    next_edge(3);
    expect_counts(0, 0, "clear without events");
    set_events(1'b1);
    reach_around(32'h0000_0100);

    // resets past 2^16, one with bytes 0 and 1 full
    reach(32'h0001_1170);
    pulse(1'b1, 1, "reset at 0x11170");
    reach(32'h0001_FFFF);
    pulse(1'b1, 4, "reset at 0x1FFFF held for 4 edges");
    reach_around(32'h0000_0100);
    reach_around(32'h0001_0000);
    finish_checks();
  endtask

  initial begin
    string test;
    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("test=%s", test)) begin
      test = "carry";
    end
    case (test)
      "carry":    test_carry();
      "saturate": test_saturate();
      "clear":    test_clear();
      default:    fail($sformatf("unknown test %s", test));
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
    #(100_000_000);
    $error("time-out");
    $finish;
  end

endmodule

// Unit testbench of the OVERFLOW counter
`timescale 1ps / 10fs

module sfh_ingress_overflow_tb;

  localparam realtime FAST_HALF = 444.45;
  localparam int LINK_HALF = 1600;
  localparam int LINK_PERIOD = 2 * LINK_HALF;
  localparam int PHASES = 16;

  // interface timing
  localparam int COUNT_EDGES = 4;
  localparam int FIRST_COUNTED_EDGE = 6;
  localparam realtime CLEAR_READ_AFTER_C1 = 34000;
  localparam realtime POWERUP_READ = 55000;

  // clocks
  // Link clock edges fall 0.02 ps off the clk_fast grid, so that no edge of
  // one meets an edge of the other and the order of events never depends on
  // the simulator.
  logic clk_fast = 1'b0;
  bit   fast_clock_on = 1'b1;
  logic lnk_clk = 1'b0;
  bit   link_clock_on = 1'b1;
  int   link_stretch = 0;

  initial begin
    while (fast_clock_on || clk_fast) begin
      #(FAST_HALF);
      clk_fast = ~clk_fast;
    end
  end

  // The link clock stops low and starts again with a full low phase. A
  // stretch lengthens one low phase, which moves the clock against clk_div4.
  initial begin
    #(237.02);
    forever begin
      #(LINK_HALF);
      if (!lnk_clk && link_stretch > 0) begin
        #(link_stretch);
        link_stretch = 0;
      end
      if (link_clock_on || lnk_clk) begin
        lnk_clk = ~lnk_clk;
      end
    end
  end

  realtime link_rise = 0;

  always @(posedge lnk_clk) begin
    link_rise = $realtime;
  end

  // core clocks and reset as the chip makes them
  // The clock generator pulses clk_div4 on every clk_fast edge while the core
  // reset is asserted, which is what lets a short pulse at rst_n reach the
  // clk_div4 registers.
  logic rst_n = 1'b0;
  logic clk_div4;
  logic generated_div4;
  logic core_rst_n;

  sfh_clkgen u_clkgen (
    .clk_fast       (clk_fast),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .clk_fast_gated (),
    .clk_div2       (),
    .clk_div4       (generated_div4),
    .core_rst_n     (core_rst_n)
  );

  // Out of reset clk_fast reaches the counter only through clk_div4, yet its
  // edges take most of the simulator's time. A run of millions of link edges
  // therefore stops it once the core is out of reset, and the bench carries
  // on with clk_div4 at the same period and phase. No core reset may follow.
  logic bench_div4 = 1'b0;
  bit   div4_from_bench = 1'b0;

  assign clk_div4 = div4_from_bench ? bench_div4 : generated_div4;

  task automatic stop_fast_clock();
    @(posedge generated_div4);
    bench_div4 = 1'b1;
    div4_from_bench = 1'b1;
    fast_clock_on = 1'b0;
    fork
      forever begin
        #(FAST_HALF);
        bench_div4 = 1'b0;
        #(7 * FAST_HALF);
        bench_div4 = 1'b1;
      end
    join_none
  endtask

  // resets as the partition and the lane make them
  logic rst_fast_n;
  logic rst_div4_n;
  logic lnk_rst_n;

  always_ff @(posedge clk_fast) begin
    rst_fast_n <= core_rst_n;
  end

  always_ff @(posedge clk_div4) begin
    rst_div4_n <= core_rst_n;
  end

  sfh_reset_sync u_reset_lnk (
    .clk       (lnk_clk),
    .rst_in_n  (rst_fast_n),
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

  // read data as the register block takes it, the value before C2
  logic [31:0] read_data;

  always_ff @(posedge clk_div4) begin
    read_data <= value;
  end

  // errors
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR %s", $realtime, message);
  endfunction

  // one bit an edge
  // The reference is the copy at the last lnk_clk edge, or the value
  // deposited since. Unknown bits are not high, so $onehot0 judges only the
  // known ones, as the reset clears the copy out of an unknown start.
  logic [31:0] gray_last;

  always @(posedge lnk_clk) begin
    gray_last <= dut.count_gray;
  end

  a_gray_step: assert property (@(posedge lnk_clk) $onehot0(dut.count_gray ^ gray_last))
    else fail($sformatf("count_gray went from %h to %h on one lnk_clk edge", gray_last, dut.count_gray));

  // overflow events, one every event_gap lnk_clk edges while any are left
  int   events_left = 0;
  int   event_gap = 1;
  int   event_phase = 0;
  event last_event;

  always @(posedge lnk_clk) begin
    event_phase++;
    if (events_left > 0 && event_phase % event_gap == 0) begin
      overflow <= 1'b1;
      events_left--;
      if (events_left == 0) begin
        -> last_event;
      end
    end else begin
      overflow <= 1'b0;
    end
  end

  // dropped words
  // A core reset leaves uncounted the words dropped before the sixth lnk_clk
  // edge after the clk_fast copy of the reset rises.
  int dropped = 0;
  int dropped_to_count = 0;
  int released_edges = 0;

  always @(negedge rst_fast_n) begin
    released_edges = 0;
    dropped_to_count = 0;
  end

  always @(posedge lnk_clk) begin
    if (rst_fast_n !== 1'b1) begin
      released_edges = 0;
      dropped_to_count = 0;
    end else begin
      released_edges++;
    end
    if (overflow) begin
      dropped++;
      if (released_edges >= FIRST_COUNTED_EDGE) begin
        dropped_to_count++;
      end
    end
  end

  // stimulus
  task automatic start();
    #(20000);
    rst_n = 1'b1;
    #(100000);
  endtask

  // The last word is dropped on the lnk_clk edge after its event, and
  // OVERFLOW counts it by the COUNT_EDGES-th clk_div4 edge after that.
  task automatic wait_events();
    if (events_left > 0) begin
      @(last_event);
      @(posedge lnk_clk);
    end
    repeat (COUNT_EDGES) @(posedge clk_div4);
    #1;
  endtask

  task automatic count_to(input int target);
    events_left = target > int'(value) ? target - int'(value) : 0;
    event_gap = 1;
    wait_events();
    if (value !== 32'(target)) begin
      fail($sformatf("OVERFLOW reads %0d, expected %0d", value, target));
    end
  endtask

  // OVERFLOW read as a read whose C2 is the next clk_div4 edge
  realtime read_c2;

  task automatic read(output logic [31:0] data);
    @(posedge clk_div4);
    read_c2 = $realtime;
    #1;
    data = read_data;
  endtask

  // A write to OVERFLOW as the register block makes it: cfg_wr is sampled at
  // C2 and clear is high from C2 to C3. With a phase, C0 is the first
  // clk_div4 edge that comes that many sixteenths of a period after a
  // lnk_clk rise. The link clock is stretched until one does.
  realtime write_c1;
  int      dropped_c0;
  int      dropped_c1;

  task automatic wait_link_phase(input int phase);
    forever begin
      repeat (10) begin
        @(posedge clk_div4);
        if ($rtoi(($realtime - link_rise) * PHASES / LINK_PERIOD) == phase) begin
          return;
        end
      end
      link_stretch = 130;
      repeat (2) @(posedge lnk_clk);
    end
  endtask

  task automatic write_clear(input int phase = -1);
    if (phase >= 0) begin
      wait_link_phase(phase);
    end else begin
      @(posedge clk_div4);
    end
    dropped_c0 = dropped;
    @(posedge clk_div4);
    write_c1 = $realtime;
    dropped_c1 = dropped;
    @(posedge clk_div4);
    #1;
    clear = 1'b1;
    @(posedge clk_div4);
    #1;
    clear = 1'b0;
  endtask

  // core reset at the pin, a clk_div4 edge and an offset after
  task automatic core_reset(input realtime offset, input realtime width);
    @(posedge clk_div4);
    #(offset);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  // OVERFLOW must read the expected value on each of the next clk_div4 edges
  task automatic expect_reads(input int edges, input logic [31:0] expected, input string label);
    logic [31:0] data;
    int wrong = 0;
    logic [31:0] first_wrong;
    for (int edge_count = 0; edge_count < edges; edge_count++) begin
      read(data);
      if (data !== expected) begin
        if (wrong == 0) begin
          first_wrong = data;
        end
        wrong++;
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%s: OVERFLOW read %0d in %0d of %0d reads, expected %0d", label, first_wrong, wrong, edges,
                     expected));
    end
  endtask

  // Power-up state of the copy: all ones, deposited through a force. The
  // step check takes it as the copy's last value.
  task automatic deposit_ones();
    force dut.count_gray = '1;
    #1;
    release dut.count_gray;
    gray_last = 32'(dut.count_gray);
  endtask

  // tests
  int counts [8] = '{5, 1025, 3000, 255, 4097, 6, 2048, 21845};

  // clears with the link clock running, quiet and while events go on
  task automatic test_clear();
    logic [31:0] data;
    int low;
    int high;

    start();
    foreach (counts[n]) begin
      count_to(counts[n]);
      repeat (n) @(posedge lnk_clk);
      write_clear();
      if (read_data !== 32'(counts[n])) begin
        fail($sformatf("a read with C2 at C3 got %0d, expected the old count %0d", read_data, counts[n]));
      end
      expect_reads(20, 0, $sformatf("clear of %0d", counts[n]));
    end

    // Words dropped before C0 are cleared and words after C1 counted.
    count_to(3000);
    for (int gap = 1; gap <= 3; gap++) begin
      events_left = 120;
      event_gap = gap;
      repeat (10 + gap) @(posedge clk_div4);
      write_clear();
      wait_events();
      low = dropped - dropped_c1;
      high = dropped - dropped_c0;
      read(data);
      if (data < low || data > high || $isunknown(data)) begin
        fail($sformatf("clear among events every %0d edges: OVERFLOW reads %0d, expected %0d to %0d", gap, data,
                       low, high));
      end else begin
        $display("clear among events every %0d edges: %0d (%0d to %0d)", gap, data, low, high);
      end
      write_clear();
      expect_reads(4, 0, "clear after the events");
    end
  endtask

  // A read that follows a clear on APB sees it, from old counts with many
  // Gray bits set (19 and 17), at sixteen phases of the link clock.
  task automatic test_clear_read();
    int targets [2] = '{349525, 87381};
    start();
    stop_fast_clock();
    foreach (targets[n]) begin
      int cleared_soon = 0;
      int cleared_late = 0;
      for (int phase = 0; phase < PHASES; phase++) begin
        logic [31:0] soon;
        logic [31:0] late;

        count_to(targets[n]);
        write_clear(phase);

        // first read after C3, then the first whose C2 is more than 34 ns after C1
        read(soon);
        do begin
          read(late);
        end while (read_c2 - write_c1 <= CLEAR_READ_AFTER_C1);
        if (soon !== 0) begin
          fail($sformatf("clear of %0d at phase %0d: the first read after C3 got %0d", targets[n], phase, soon));
        end else begin
          cleared_soon++;
        end
        if (late !== 0) begin
          fail($sformatf("clear of %0d at phase %0d: the read %0.1f ns after C1 got %0d", targets[n], phase,
                         (read_c2 - write_c1) / 1000, late));
        end else begin
          cleared_late++;
        end

        // time for a copy that walks down after the clear, so that every
        // count is reached from 0
        repeat (64) @(posedge lnk_clk);
      end
      $display("clear of %0d: 0 read after C3 at %0d of %0d phases, 34 ns after C1 at %0d of %0d", targets[n],
               cleared_soon, PHASES, cleared_late, PHASES);
    end
  endtask

  // core resets with the link clock running, quiet and while events go on
  task automatic test_reset();
    start();
    foreach (counts[n]) begin
      count_to(counts[n]);
      repeat (n) @(posedge lnk_clk);
      core_reset(317 + 131 * n, 200 + 2000 * n);
      wait (rst_div4_n === 1'b0);
      @(posedge clk_div4);
      expect_reads(40, 0, $sformatf("reset from %0d", counts[n]));
    end
    count_to(77);

    // Words are counted from the sixth lnk_clk edge after the reset's release.
    for (int width = 1000; width <= 9000; width += 2000) begin
      events_left = 200;
      event_gap = 1 + width / 4000;
      repeat (12) @(posedge clk_div4);
      core_reset(width / 7, width);
      wait_events();
      expect_reads(4, dropped_to_count, $sformatf("reset of %0d ps among events", width));
      $display("reset of %0d ps among events every %0d edges: %0d counted", width, event_gap, dropped_to_count);
    end
  endtask

  // A clear or a core reset while the link clock is stopped reads 0 at once,
  // and OVERFLOW counts once the clock has run again.
  task automatic test_stopped();
    start();
    foreach (counts[n]) begin
      bit by_reset;
      int dropped_before;

      by_reset = n % 2 == 1;
      count_to(counts[n]);
      link_clock_on = 1'b0;
      repeat (4) @(posedge clk_div4);
      if (by_reset) begin
        core_reset(113 * n, 500 + 1000 * n);
        wait (rst_div4_n === 1'b0);
        @(posedge clk_div4);
      end else begin
        write_clear();
        if (n % 4 == 2) begin
          write_clear();
        end
      end
      expect_reads(40 + 3 * n, 0, $sformatf("%s of %0d with the link clock stopped", by_reset ? "reset" : "clear",
                                            counts[n]));
      #(113 * n);
      dropped_before = dropped;
      link_clock_on = 1'b1;
      events_left = 20;
      event_gap = 1;
      wait_events();
      expect_reads(4, by_reset ? dropped_to_count : dropped - dropped_before,
                   $sformatf("words after the %s of %0d", by_reset ? "reset" : "clear", counts[n]));
      $display("%s of %0d with the link clock stopped: 0, then %0d", by_reset ? "reset" : "clear", counts[n],
               value);
      write_clear();
    end
  endtask

  // Power-up with the copy at all ones, a 1 to 5 ns reset at the pin, and a
  // read about 55 ns after the reset began
  task automatic test_powerup();
    for (int trial = 0; trial < 12; trial++) begin
      realtime width;
      realtime began;
      realtime read_time;
      logic [31:0] data;

      width = 1000 + 4000.0 * trial / 11;
      deposit_ones();
      if (trial == 0) begin
        began = 0;
      end else begin
        #(trial * 613 % 3556);
        rst_n = 1'b0;
        began = $realtime;
      end
      #(began + width - $realtime);
      rst_n = 1'b1;
      #(began + POWERUP_READ - $realtime);
      read(data);
      read_time = read_c2 - began;
      if (data !== 0) begin
        fail($sformatf("trial %0d, reset of %0.2f ns: the read %0.1f ns after the reset began got %h", trial,
                       width / 1000, read_time / 1000, data));
      end
      expect_reads(60, 0, $sformatf("trial %0d after its first read", trial));
      $display("trial %0d, reset of %0.2f ns: read %h at %0.1f ns", trial, width / 1000, data, read_time / 1000);
    end
  endtask

  // From an unknown start, the copy and OVERFLOW are known after the resets,
  // and one word is counted within the latency.
  task automatic test_fourstate();
    logic [31:0] after_reset;

    #(20000);
    rst_n = 1'b1;
    #(1000000);
    after_reset = value;
    if ($isunknown(value) || $isunknown(dut.count_gray) || value !== 0) begin
      fail($sformatf("1 us after the reset OVERFLOW is %h and count_gray %h", value, dut.count_gray));
    end
    events_left = 1;
    event_gap = 1;
    wait_events();
    if (value !== 1) begin
      fail($sformatf("OVERFLOW is %h %0d clk_div4 edges after one word was dropped", value, COUNT_EDGES));
    end
    expect_reads(20, 1, "one word");
    $display("OVERFLOW %h after the reset, %h after one word", after_reset, value);
  endtask

  initial begin
    string test;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test)) begin
      test = "clear";
    end
    case (test)
      "clear":      test_clear();
      "clear_read": test_clear_read();
      "reset":      test_reset();
      "stopped":    test_stopped();
      "powerup":    test_powerup();
      "fourstate":  test_fourstate();
      default:      fail($sformatf("unknown test %s", test));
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
    #(50_000_000_000.0);
    $error("time-out");
    $finish;
  end

endmodule

// Self-checking top-level testbench of sainfoin_hd, driven at the ports only
`timescale 1ns/1ps

module sfh_tb;

  localparam int LINKS = 8;
  localparam int OUTPUTS = 8;
  localparam int PARTITIONS = 4;
  // Wider than the design's scan ports, so the bench needs no change when chains are added
  localparam int SCAN_WIDTH = 64;
  localparam int SLOT_ENTRIES = 16;
  localparam int ARRAY_BUFFER = 8;
  localparam int MAX_ERRORS = 30;
  localparam logic [31:0] ID_VALUE = 32'h5346_4844;

  // Loops that call the bench's functions carry Verilator's unroll_disable. Unrolled, every copy
  // inlines those functions again, and the generated C++ grew to 40 MB.

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_LINK_EN = 16'h0008;
  localparam logic [15:0] REG_START_STAMP = 16'h000C;
  localparam logic [15:0] REG_STATUS = 16'h0010;

  localparam int LINK_OVERFLOW = 0;
  localparam int LINK_HITS = 1;
  localparam int LINK_EOE = 2;
  localparam int LINK_MALFORMED = 3;
  localparam int LINK_STAMP_ERRORS = 4;
  localparam int LINK_NO_ROUTE = 5;
  localparam int LINK_DISCARDED = 6;
  localparam int LINK_BIN = 7;

  localparam int OUT_COPIES = 0;
  localparam int OUT_LATE = 1;
  localparam int OUT_EARLY = 2;
  localparam int OUT_CLOSED = 3;
  localparam int OUT_FULL = 4;
  localparam int OUT_STAMPS = 5;
  localparam int OUT_INCOMPLETE = 6;
  localparam int OUT_BEATS = 7;

  function automatic string link_counter_name(int index);
    case (index)
      LINK_OVERFLOW: return "OVERFLOW";
      LINK_HITS: return "HITS";
      LINK_EOE: return "EOE";
      LINK_MALFORMED: return "MALFORMED";
      LINK_STAMP_ERRORS: return "STAMP_ERRORS";
      LINK_NO_ROUTE: return "NO_ROUTE";
      default: return "DISCARDED";
    endcase
  endfunction

  function automatic string output_counter_name(int index);
    case (index)
      OUT_COPIES: return "COPIES";
      OUT_LATE: return "LATE";
      OUT_EARLY: return "EARLY";
      OUT_CLOSED: return "CLOSED";
      OUT_FULL: return "FULL";
      OUT_STAMPS: return "STAMPS";
      OUT_INCOMPLETE: return "INCOMPLETE";
      default: return "BEATS";
    endcase
  endfunction

  typedef enum int {
    CLASS_HIT,
    CLASS_EOE,
    CLASS_MALFORMED,
    CLASS_STAMP_ERROR,
    CLASS_DISCARDED,
    CLASS_UNKNOWN
  } word_class_t;

  typedef struct {
    bit          valid;
    logic [63:0] data;
    bit          recorded;
    word_class_t word_class;
  } link_word_t;

  typedef enum int {
    EXPECT_OKAY,
    EXPECT_ERROR,
    EXPECT_EITHER
  } apb_expect_t;

  // ports
  logic                   clk_fast = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   lnk_clk [LINKS];
  logic                   lnk_rst_n [LINKS];
  logic                   rx_valid [LINKS];
  logic [63:0]            rx_data [LINKS];
  logic [1:0]             arr_valid [OUTPUTS];
  logic [1:0]             arr_eoe [OUTPUTS];
  logic [127:0]           arr_data [OUTPUTS];
  logic                   arr_credit [OUTPUTS];
  logic                   arr_clk;
  logic                   arr_phase;
  logic                   arr_ready;
  logic                   pclk = 1'b0;
  logic                   presetn = 1'b0;
  logic [15:0]            apb_paddr = '0;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [31:0]            apb_pwdata = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_WIDTH-1:0]  scan_in = '0;
  wire  [SCAN_WIDTH-1:0]  scan_out;

  sainfoin_hd dut (
    .clk_fast(clk_fast),
    .rst_n(rst_n),
    .lnk_clk0(lnk_clk[0]),
    .lnk_rst_n0(lnk_rst_n[0]),
    .rx0_valid(rx_valid[0]),
    .rx0_data(rx_data[0]),
    .lnk_clk1(lnk_clk[1]),
    .lnk_rst_n1(lnk_rst_n[1]),
    .rx1_valid(rx_valid[1]),
    .rx1_data(rx_data[1]),
    .lnk_clk2(lnk_clk[2]),
    .lnk_rst_n2(lnk_rst_n[2]),
    .rx2_valid(rx_valid[2]),
    .rx2_data(rx_data[2]),
    .lnk_clk3(lnk_clk[3]),
    .lnk_rst_n3(lnk_rst_n[3]),
    .rx3_valid(rx_valid[3]),
    .rx3_data(rx_data[3]),
    .lnk_clk4(lnk_clk[4]),
    .lnk_rst_n4(lnk_rst_n[4]),
    .rx4_valid(rx_valid[4]),
    .rx4_data(rx_data[4]),
    .lnk_clk5(lnk_clk[5]),
    .lnk_rst_n5(lnk_rst_n[5]),
    .rx5_valid(rx_valid[5]),
    .rx5_data(rx_data[5]),
    .lnk_clk6(lnk_clk[6]),
    .lnk_rst_n6(lnk_rst_n[6]),
    .rx6_valid(rx_valid[6]),
    .rx6_data(rx_data[6]),
    .lnk_clk7(lnk_clk[7]),
    .lnk_rst_n7(lnk_rst_n[7]),
    .rx7_valid(rx_valid[7]),
    .rx7_data(rx_data[7]),
    .arr0_valid(arr_valid[0]),
    .arr0_eoe(arr_eoe[0]),
    .arr0_data(arr_data[0]),
    .arr0_credit(arr_credit[0]),
    .arr1_valid(arr_valid[1]),
    .arr1_eoe(arr_eoe[1]),
    .arr1_data(arr_data[1]),
    .arr1_credit(arr_credit[1]),
    .arr2_valid(arr_valid[2]),
    .arr2_eoe(arr_eoe[2]),
    .arr2_data(arr_data[2]),
    .arr2_credit(arr_credit[2]),
    .arr3_valid(arr_valid[3]),
    .arr3_eoe(arr_eoe[3]),
    .arr3_data(arr_data[3]),
    .arr3_credit(arr_credit[3]),
    .arr4_valid(arr_valid[4]),
    .arr4_eoe(arr_eoe[4]),
    .arr4_data(arr_data[4]),
    .arr4_credit(arr_credit[4]),
    .arr5_valid(arr_valid[5]),
    .arr5_eoe(arr_eoe[5]),
    .arr5_data(arr_data[5]),
    .arr5_credit(arr_credit[5]),
    .arr6_valid(arr_valid[6]),
    .arr6_eoe(arr_eoe[6]),
    .arr6_data(arr_data[6]),
    .arr6_credit(arr_credit[6]),
    .arr7_valid(arr_valid[7]),
    .arr7_eoe(arr_eoe[7]),
    .arr7_data(arr_data[7]),
    .arr7_credit(arr_credit[7]),
    .arr_clk(arr_clk),
    .arr_phase(arr_phase),
    .arr_ready(arr_ready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "workload";
  int    error_count = 0;
  real   period_ns = 0.8889;
  int    fast_high_ps = 444;
  int    fast_low_ps = 445;
  int    link_period_ps [LINKS];
  int    link_phase_ps [LINKS];
  longint fast_cycles = 0;
  real   watchdog_ns = 150000.0;
  bit    verbose = 1'b0;

  // stamp arithmetic
  function automatic logic [11:0] stamp_distance(logic [11:0] a, logic [11:0] b);
    return a - b;
  endfunction

  function automatic bit stamp_newer(logic [11:0] a, logic [11:0] b);
    logic [11:0] difference;
    difference = a - b;
    return (difference != 0) && !difference[11];
  endfunction

  function automatic bit stamp_at_or_past(logic [11:0] a, logic [11:0] b);
    return (a == b) || stamp_newer(a, b);
  endfunction

  // reporting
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
  // Clocks
  //--------------------------------------------------------------------------

  // A stopped link clock is held low and starts again within 1 ns of its release
  bit link_clock_stopped [LINKS];

  task automatic run_link_clock(int k);
    int high_ps;
    int low_ps;
    #(real'(link_phase_ps[k]) / 1000.0);
    forever begin
      while (link_clock_stopped[k]) begin
        #1;
      end
      high_ps = link_period_ps[k] / 2;
      low_ps = link_period_ps[k] - high_ps;
      lnk_clk[k] = 1'b1;
      #(real'(high_ps) / 1000.0);
      lnk_clk[k] = 1'b0;
      #(real'(low_ps) / 1000.0);
    end
  endtask

  task automatic start_clocks();
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      note($sformatf("clk_fast period %0.4f ns", period_ns));
    end
    fast_high_ps = int'(period_ns * 500.0);
    fast_low_ps = int'(period_ns * 1000.0) - fast_high_ps;
    for (int k = 0; k < LINKS; k++) begin
      link_period_ps[k] = 3200;
      link_phase_ps[k] = 211 + 389 * k;
    end

    fork
      forever begin
        clk_fast = 1'b1;
        fast_cycles++;
        #(real'(fast_high_ps) / 1000.0);
        clk_fast = 1'b0;
        #(real'(fast_low_ps) / 1000.0);
      end
      begin
        #3.3;
        forever begin
          pclk = 1'b1;
          #5.0;
          pclk = 1'b0;
          #5.0;
        end
      end
    join_none

    for (int k = 0; k < LINKS; k++) begin
      automatic int link = k;
      fork
        run_link_clock(link);
      join_none
    end
  endtask

  // Link periods of 3199 to 3202 ps, so that the links drift against each other by up to 900 ppm
  task automatic spread_link_clocks();
    for (int k = 0; k < LINKS; k++) begin
      link_period_ps[k] = 3199 + (k % 4);
    end
  endtask

  //--------------------------------------------------------------------------
  // APB master
  //--------------------------------------------------------------------------

  int apb_accesses = 0;

  // Called just after a pclk edge. Inputs change 1 ns after an edge, and the
  // completer's outputs are read on the edge itself.
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    int waited;
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("APB access to 0x%04h never completed", address));
        break;
      end
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = (apb_pslverr === 1'b1);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_accesses++;
  endtask

  // An access starts on the next pclk edge, so a caller can place it in the first cycle after a reset
  task automatic apb_write(logic [15:0] address, logic [31:0] data, apb_expect_t expect_result = EXPECT_OKAY);
    logic [31:0] unused;
    bit error;
    @(posedge pclk);
    apb_access(1'b1, address, data, unused, error);
    check_response("write", address, error, expect_result);
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] data, input apb_expect_t expect_result = EXPECT_OKAY);
    bit error;
    @(posedge pclk);
    apb_access(1'b0, address, 32'h0, data, error);
    check_response("read", address, error, expect_result);
  endtask

  bit last_apb_error = 1'b0;

  function automatic void check_response(string what, logic [15:0] address, bit error, apb_expect_t expect_result);
    last_apb_error = error;
    if (expect_result == EXPECT_OKAY && error) begin
      fail($sformatf("APB %s of 0x%04h ended with PSLVERR", what, address));
    end
    if (expect_result == EXPECT_ERROR && !error) begin
      fail($sformatf("APB %s of 0x%04h ended without PSLVERR", what, address));
    end
  endfunction

  task automatic apb_check(logic [15:0] address, logic [31:0] expected_value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    apb_read(address, value);
    if (!last_apb_error && (value & mask) !== (expected_value & mask)) begin
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h", address, value & mask, expected_value & mask));
    end
  endtask

  function automatic logic [15:0] link_register(int k, int index);
    return 16'h0100 + 16'(32 * k) + 16'(4 * index);
  endfunction

  function automatic logic [15:0] output_register(int j, int index);
    return 16'h0200 + 16'(32 * j) + 16'(4 * index);
  endfunction

  function automatic logic [15:0] table_address(int k, int entry, bit high);
    return 16'h4000 + 16'(16'h0800 * k) + 16'(8 * entry) + (high ? 16'h4 : 16'h0);
  endfunction

  //--------------------------------------------------------------------------
  // Lookup tables and binning, as the bench knows them
  //--------------------------------------------------------------------------

  logic [63:0] table_entry [LINKS][256];
  bit          table_known [LINKS][256];
  logic [15:0] bin_offset [LINKS];
  logic [3:0]  bin_shift [LINKS];

  function automatic logic [31:0] make_route(logic [7:0] outputs);
    logic [15:0] cells;
    logic [7:0] reserved;
    cells = 16'($urandom);
    if (cells == 0) begin
      cells = 16'h0001;
    end
    reserved = 8'($urandom);
    return {reserved, cells, outputs};
  endfunction

  task automatic write_entry(int k, int entry, logic [63:0] value);
    apb_write(table_address(k, entry, 1'b0), value[31:0]);
    apb_write(table_address(k, entry, 1'b1), value[63:32]);
    table_entry[k][entry] = value;
    table_known[k][entry] = 1'b1;
  endtask

  task automatic write_bin(int k, logic [15:0] offset, logic [3:0] shift);
    apb_write(link_register(k, LINK_BIN), {12'h0, shift, offset});
    bin_offset[k] = offset;
    bin_shift[k] = shift;
  endtask

  function automatic int bin_of(int k, logic [15:0] u);
    logic [15:0] difference;
    int bin;
    difference = u - bin_offset[k];
    bin = int'(difference >> bin_shift[k]);
    return (bin > 255) ? 255 : bin;
  endfunction

  // u that lands in a given bin, random within it
  function automatic logic [15:0] u_for_bin(int k, int bin);
    logic [15:0] span;
    span = 16'(1) << bin_shift[k];
    return bin_offset[k] + 16'(bin << bin_shift[k]) + (16'($urandom) & (span - 1));
  endfunction

  // Standard tables: bins 0 to 3 give two outputs and bin 4 one, so that five hits of a link
  // reach every output once, plus output k a second time. Eight links then give exactly nine
  // copies per output and stamp, and 1.8 outputs per hit.
  function automatic logic [63:0] standard_entry(int k, int bin);
    int first;
    int second;
    first = (k + 2 * bin) % OUTPUTS;
    second = (k + 2 * bin + 1) % OUTPUTS;
    case (bin)
      0, 1: return {make_route(8'h00), make_route(8'(1 << first) | 8'(1 << second))};
      2, 3: return {make_route(8'(1 << second)), make_route(8'(1 << first))};
      default: return {make_route(8'(1 << k)), make_route(8'h00)};
    endcase
  endfunction

  task automatic program_bins();
    for (int k = 0; k < LINKS; k++) begin
      write_bin(k, 16'($urandom), 4'((3 * k) % 9));
    end
  endtask

  task automatic program_standard();
    program_bins();
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      for (int bin = 0; bin < 5; bin++) begin
        /* verilator unroll_disable */
        write_entry(k, bin, standard_entry(k, bin));
      end
    end
    apb_write(REG_LINK_EN, 32'hFF);
  endtask

  //--------------------------------------------------------------------------
  // Scoreboard: expected copies per output and stamp
  //--------------------------------------------------------------------------

  logic [63:0] expected_copies [OUTPUTS][4096][$];
  int          expected_total [OUTPUTS][4096];
  bit          must_flag [OUTPUTS][4096];
  bit          checking [OUTPUTS];
  logic [11:0] next_stamp [OUTPUTS];
  int          copies_in_stamp [OUTPUTS];
  logic [11:0] allow_until [OUTPUTS];
  bit          allow_valid [OUTPUTS];
  bit          free_flags = 1'b0;
  bit          beats_forbidden = 1'b0;
  logic [11:0] last_flagged [OUTPUTS];
  bit          any_flagged [OUTPUTS];

  // totals since the last core reset, for the counters
  longint delivered_copies [OUTPUTS];
  longint drained_stamps [OUTPUTS];
  longint flagged_stamps [OUTPUTS];
  longint beats_seen [OUTPUTS];
  longint full_predicted [OUTPUTS];
  longint early_predicted [OUTPUTS];
  longint late_predicted [OUTPUTS];
  longint closed_predicted [OUTPUTS];
  longint expected_delivered [OUTPUTS];

  // totals of a measured run
  longint copies_expected_run = 0;
  longint copies_delivered_run = 0;
  longint hits_recorded_run = 0;

  function automatic void allow_incomplete(int j, logic [11:0] stamp);
    if (!allow_valid[j] || stamp_newer(stamp, allow_until[j])) begin
      allow_until[j] = stamp;
    end
    allow_valid[j] = 1'b1;
  endfunction

  function automatic void allow_all_outputs(logic [11:0] stamp);
    for (int j = 0; j < OUTPUTS; j++) begin
      allow_incomplete(j, stamp);
    end
  endfunction

  function automatic void require_flag_all(logic [11:0] stamp);
    for (int j = 0; j < OUTPUTS; j++) begin
      must_flag[j][stamp] = 1'b1;
    end
  endfunction

  function automatic void clear_totals();
    for (int j = 0; j < OUTPUTS; j++) begin
      delivered_copies[j] = 0;
      drained_stamps[j] = 0;
      flagged_stamps[j] = 0;
      beats_seen[j] = 0;
      full_predicted[j] = 0;
      early_predicted[j] = 0;
      late_predicted[j] = 0;
      closed_predicted[j] = 0;
      expected_delivered[j] = 0;
    end
  endfunction

  function automatic void arm_scoreboard(logic [11:0] start);
    for (int j = 0; j < OUTPUTS; j++) begin
      for (int s = 0; s < 4096; s++) begin
        expected_copies[j][s].delete();
        expected_total[j][s] = 0;
        must_flag[j][s] = 1'b0;
      end
      next_stamp[j] = start;
      copies_in_stamp[j] = 0;
      allow_valid[j] = 1'b0;
      any_flagged[j] = 1'b0;
      checking[j] = 1'b1;
    end
  endfunction

  function automatic void disarm_scoreboard();
    for (int j = 0; j < OUTPUTS; j++) begin
      checking[j] = 1'b0;
    end
  endfunction

  // A copy for a stamp more than seven ahead of what the output has drained may be dropped as
  // early, and one beyond sixteen in its slot is dropped as full. Both may flag older stamps too.
  function automatic void expect_hit(int k, logic [63:0] word);
    logic [11:0] stamp;
    logic [63:0] entry;
    logic [31:0] route;
    logic [63:0] copy;
    int bin;
    stamp = word[61:50];
    bin = bin_of(k, word[45:30]);
    if (!table_known[k][bin]) begin
      fail($sformatf("bench sent a hit on link %0d to bin %0d, which it never wrote", k, bin));
      return;
    end
    entry = table_entry[k][bin];
    hits_recorded_run++;
    for (int r = 0; r < 2; r++) begin
      route = entry[32 * r +: 32];
      copy = {stamp, word[49:46], word[45:30], word[29:14], route[23:8]};
      for (int j = 0; j < OUTPUTS; j++) begin
        if (route[j] && checking[j]) begin
          if (stamp_newer(next_stamp[j], stamp)) begin
            fail($sformatf("bench sent a hit of stamp %0d after output %0d drained it", stamp, j));
            continue;
          end
          expected_copies[j][stamp].push_back(copy);
          expected_total[j][stamp]++;
          copies_expected_run++;
          if (stamp_distance(stamp, next_stamp[j]) > 7) begin
            allow_incomplete(j, stamp);
          end
          if (expected_total[j][stamp] > SLOT_ENTRIES) begin
            allow_incomplete(j, stamp);
            must_flag[j][stamp] = 1'b1;
          end
        end
      end
    end
  endfunction

  function automatic void take_copy(int j, logic [63:0] slot);
    logic [11:0] stamp;
    int found [$];
    delivered_copies[j]++;
    if (!checking[j]) begin
      return;
    end
    stamp = slot[63:52];
    copies_in_stamp[j]++;
    copies_delivered_run++;
    if (stamp != next_stamp[j]) begin
      fail($sformatf("output %0d: copy of stamp %0d while stamp %0d is open", j, stamp, next_stamp[j]));
      return;
    end
    found = expected_copies[j][stamp].find_first_index(x) with (x == slot);
    if (found.size() == 0) begin
      fail($sformatf("output %0d: unexpected copy 0x%016h in stamp %0d", j, slot, stamp));
      return;
    end
    expected_copies[j][stamp].delete(found[0]);
  endfunction

  function automatic void take_end_of_event(int j, logic [63:0] slot);
    logic [11:0] stamp;
    bit flag;
    int count;
    int missing;
    bit allowed;
    stamp = slot[63:52];
    flag = slot[51];
    count = int'(slot[50:46]);
    drained_stamps[j]++;
    if (flag) begin
      flagged_stamps[j]++;
    end
    if (!checking[j]) begin
      return;
    end

    if (slot[45:0] != 0) begin
      fail($sformatf("output %0d: end-of-event slot 0x%016h has bits set below the count", j, slot));
    end
    if (stamp != next_stamp[j]) begin
      fail($sformatf("output %0d: end-of-event of stamp %0d where stamp %0d was due", j, stamp, next_stamp[j]));
      next_stamp[j] = stamp;
    end
    if (count != copies_in_stamp[j]) begin
      fail($sformatf("output %0d: stamp %0d counts %0d copies, %0d were delivered", j, stamp, count, copies_in_stamp[j]));
    end
    if (count > SLOT_ENTRIES) begin
      fail($sformatf("output %0d: stamp %0d counts %0d copies", j, stamp, count));
    end

    // completeness
    missing = expected_copies[j][stamp].size();
    allowed = free_flags || must_flag[j][stamp] || (allow_valid[j] && !stamp_newer(stamp, allow_until[j]));
    if (flag && missing == 0 && !allowed) begin
      fail($sformatf("output %0d: stamp %0d flagged incomplete with nothing lost", j, stamp));
    end
    if (!flag && missing != 0) begin
      fail($sformatf("output %0d: stamp %0d lost %0d of %0d copies without the incomplete flag",
                     j, stamp, missing, expected_total[j][stamp]));
    end
    if (!flag && must_flag[j][stamp]) begin
      fail($sformatf("output %0d: stamp %0d should carry the incomplete flag", j, stamp));
    end
    if (expected_total[j][stamp] > SLOT_ENTRIES) begin
      full_predicted[j] += expected_total[j][stamp] - SLOT_ENTRIES;
      expected_delivered[j] += SLOT_ENTRIES;
    end else begin
      expected_delivered[j] += expected_total[j][stamp];
    end
    if (verbose && (flag || missing != 0)) begin
      note($sformatf("output %0d: stamp %0d flag %0d, %0d of %0d copies", j, stamp, flag, count, expected_total[j][stamp]));
    end
    if (flag) begin
      last_flagged[j] = stamp;
      any_flagged[j] = 1'b1;
    end

    // next stamp
    expected_copies[j][stamp].delete();
    expected_total[j][stamp] = 0;
    must_flag[j][stamp] = 1'b0;
    if (allow_valid[j] && stamp_at_or_past(stamp, allow_until[j])) begin
      allow_valid[j] = 1'b0;
    end
    copies_in_stamp[j] = 0;
    next_stamp[j] = stamp + 1;
  endfunction

  function automatic bit all_drained(logic [11:0] last);
    for (int j = 0; j < OUTPUTS; j++) begin
      if (next_stamp[j] != last + 1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_drained(logic [11:0] last, real timeout_ns = 3000.0);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!all_drained(last)) begin
      #5;
      if ($realtime > limit) begin
        for (int j = 0; j < OUTPUTS; j++) begin
          if (next_stamp[j] != last + 1) begin
            fail($sformatf("output %0d stopped at stamp %0d, waiting for stamp %0d to drain", j, next_stamp[j], last));
          end
        end
        return;
      end
    end
  endtask

  // Flags are checked stamp by stamp. This adds that the last stamps of a run came out complete.
  function automatic void check_clean_tail(logic [11:0] last, int stamps);
    for (int j = 0; j < OUTPUTS; j++) begin
      if (any_flagged[j] && stamp_distance(last, last_flagged[j]) < 12'(stamps)) begin
        fail($sformatf("output %0d: stamp %0d, within the last %0d of the run, was flagged incomplete", j, last_flagged[j], stamps));
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Array model: an 8-beat buffer per output, credits for free entries after arr_ready
  //--------------------------------------------------------------------------

  int array_fill [OUTPUTS];
  int array_outstanding [OUTPUTS];
  bit array_hold [OUTPUTS];
  bit array_armed = 1'b0;
  int array_drain_percent = 100;

  // Beats are read on the falling edge of arr_clk, half a clk_fast period after the rising edge that
  // launched them, which gives the value that the array takes on the next rising edge.
  always @(negedge arr_clk) begin
    if (array_armed) begin
      for (int j = 0; j < OUTPUTS; j++) begin
        /* verilator unroll_disable */
        if (arr_valid[j] != 2'b00) begin
          array_take_beat(j);
        end
        if (!arr_ready) begin
          array_outstanding[j] = 0;
          arr_credit[j] <= 1'b0;
        end else begin
          if (!array_hold[j] && array_fill[j] > 0 && ($urandom % 100) < array_drain_percent) begin
            array_fill[j]--;
          end
          if (!array_hold[j] && array_fill[j] + array_outstanding[j] < ARRAY_BUFFER) begin
            array_outstanding[j]++;
            arr_credit[j] <= 1'b1;
          end else begin
            arr_credit[j] <= 1'b0;
          end
        end
      end
    end else begin
      for (int j = 0; j < OUTPUTS; j++) begin
        arr_credit[j] <= 1'b0;
      end
    end
  end

  function automatic void array_take_beat(int j);
    beats_seen[j]++;
    if (!arr_ready) begin
      fail($sformatf("output %0d: beat while arr_ready is 0", j));
    end
    if (beats_forbidden) begin
      fail($sformatf("output %0d: beat 0x%032h while the output must be silent", j, arr_data[j]));
    end
    if (array_outstanding[j] == 0) begin
      fail($sformatf("output %0d: beat without a credit", j));
    end else begin
      array_outstanding[j]--;
    end
    array_fill[j]++;
    if (array_fill[j] > ARRAY_BUFFER) begin
      fail($sformatf("output %0d: array buffer overrun", j));
    end
    if (arr_valid[j] == 2'b10) begin
      fail($sformatf("output %0d: beat with slot 1 valid and slot 0 empty", j));
    end
    for (int slot = 0; slot < 2; slot++) begin
      /* verilator unroll_disable */
      if (arr_valid[j][slot]) begin
        if (arr_eoe[j][slot]) begin
          take_end_of_event(j, arr_data[j][64 * slot +: 64]);
        end else begin
          take_copy(j, arr_data[j][64 * slot +: 64]);
        end
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Link drivers: one word per lnk_clk cycle from a queue per link
  //--------------------------------------------------------------------------

  link_word_t link_queue [LINKS][$];
  bit         early_watch [LINKS];
  logic [11:0] early_from = 12'h0;
  longint     predicted [LINKS][7];
  bit         link_exact [LINKS];
  longint     words_sent [LINKS];
  longint     window_words [LINKS];
  longint     window_cycles [LINKS];
  bit         window_open [LINKS];
  bit         measuring = 1'b0;
  logic [11:0] link_stamp [LINKS];

  // Background source: standard stamps on the links in streaming[], recorded from the run's start
  bit          streaming [LINKS];
  bit          recording = 1'b0;
  logic [11:0] record_from = 12'h0;

  for (genvar g = 0; g < LINKS; g++) begin : gen_link
    link_word_t word;

    always @(posedge lnk_clk[g]) begin
      if (link_queue[g].size() > 0) begin
        word = link_queue[g].pop_front();
        rx_valid[g] <= word.valid;
        rx_data[g] <= word.data;
        if (word.valid) begin
          link_sent(g, word);
        end
        if (window_open[g]) begin
          window_cycles[g]++;
          window_words[g] += word.valid ? 1 : 0;
        end else if (measuring && word.recorded) begin
          window_open[g] = 1'b1;
          window_cycles[g]++;
          window_words[g]++;
        end
      end else begin
        rx_valid[g] <= 1'b0;
        window_open[g] = 1'b0;
      end

      if (streaming[g] && link_queue[g].size() < 8) begin
        push_standard_stamp(g, link_stamp[g], recording && stamp_at_or_past(link_stamp[g], record_from));
        link_stamp[g]++;
      end
    end
  end

  function automatic void link_sent(int k, link_word_t word);
    logic [63:0] entry;
    int bin;
    words_sent[k]++;
    case (word.word_class)
      CLASS_HIT: begin
        predicted[k][LINK_HITS]++;
        bin = bin_of(k, word.data[45:30]);
        entry = table_entry[k][bin];
        if (entry[7:0] == 0 && entry[39:32] == 0) begin
          predicted[k][LINK_NO_ROUTE]++;
        end
      end
      CLASS_EOE: predicted[k][LINK_EOE]++;
      CLASS_MALFORMED: predicted[k][LINK_MALFORMED]++;
      CLASS_STAMP_ERROR: predicted[k][LINK_STAMP_ERRORS]++;
      CLASS_DISCARDED: predicted[k][LINK_DISCARDED]++;
      default: link_exact[k] = 1'b0;
    endcase
    if (word.recorded && word.data[63:62] == 2'b01) begin
      expect_hit(k, word.data);
      if (early_watch[k] && stamp_at_or_past(word.data[61:50], early_from)) begin
        predict_early(k, word.data);
      end
    end
  endfunction

  function automatic void predict_early(int k, logic [63:0] word);
    logic [63:0] entry;
    entry = table_entry[k][bin_of(k, word[45:30])];
    for (int j = 0; j < OUTPUTS; j++) begin
      early_predicted[j] += entry[j] + entry[32 + j];
    end
  endfunction

  function automatic void clear_predictions();
    for (int k = 0; k < LINKS; k++) begin
      for (int index = 0; index < 7; index++) begin
        predicted[k][index] = 0;
      end
      link_exact[k] = 1'b1;
      words_sent[k] = 0;
    end
  endfunction

  function automatic logic [63:0] hit_word(int k, logic [11:0] stamp, int bin);
    return {2'b01, stamp, 4'(k + $urandom % 2), u_for_bin(k, bin), 16'($urandom), 14'($urandom)};
  endfunction

  function automatic logic [63:0] eoe_word(logic [11:0] stamp);
    return {2'b10, stamp, 36'($urandom), 14'($urandom)};
  endfunction

  function automatic void push_word(int k, logic [63:0] data, bit recorded, word_class_t word_class);
    link_word_t word;
    word.valid = 1'b1;
    word.data = data;
    word.recorded = recorded;
    word.word_class = word_class;
    link_queue[k].push_back(word);
  endfunction

  function automatic void push_idle(int k, int cycles);
    link_word_t word;
    word.valid = 1'b0;
    word.data = 64'h0;
    word.recorded = 1'b0;
    word.word_class = CLASS_UNKNOWN;
    for (int i = 0; i < cycles; i++) begin
      link_queue[k].push_back(word);
    end
  endfunction

  function automatic void push_hit(int k, logic [11:0] stamp, int bin, bit recorded = 1'b1);
    push_word(k, hit_word(k, stamp, bin), recorded, recorded ? CLASS_HIT : CLASS_DISCARDED);
  endfunction

  function automatic void push_eoe(int k, logic [11:0] stamp, bit recorded = 1'b1);
    push_word(k, eoe_word(stamp), recorded, recorded ? CLASS_EOE : CLASS_DISCARDED);
  endfunction

  // Five hits in a random order of bins 0 to 4, then the end-of-event word
  function automatic void push_standard_stamp(int k, logic [11:0] stamp, bit recorded = 1'b1, bit random_bins = 1'b0);
    int order [5];
    int pick;
    int swap;
    for (int i = 0; i < 5; i++) begin
      order[i] = i;
    end
    for (int i = 4; i > 0; i--) begin
      pick = $urandom % (i + 1);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    for (int i = 0; i < 5; i++) begin
      /* verilator unroll_disable */
      push_hit(k, stamp, random_bins ? ($urandom % 5) : order[i], recorded);
    end
    push_eoe(k, stamp, recorded);
  endfunction

  function automatic void push_standard_run(logic [11:0] first, int stamps, bit random_bins = 1'b0);
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < stamps; i++) begin
        /* verilator unroll_disable */
        push_standard_stamp(k, first + 12'(i), 1'b1, random_bins);
      end
    end
  endfunction

  function automatic void push_join(logic [11:0] start);
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      push_word(k, eoe_word(start - 1), 1'b0, CLASS_DISCARDED);
    end
  endfunction

  function automatic bit queues_empty();
    for (int k = 0; k < LINKS; k++) begin
      if (link_queue[k].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_queues_empty(real timeout_ns = 20000.0);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!queues_empty()) begin
      #10;
      if ($realtime > limit) begin
        fail("link queues never emptied");
        return;
      end
    end
    #10;
  endtask

  task automatic start_streams(logic [11:0] first);
    for (int k = 0; k < LINKS; k++) begin
      link_stamp[k] = first;
      streaming[k] = 1'b1;
    end
  endtask

  function automatic logic [11:0] newest_stream_stamp();
    logic [11:0] newest;
    newest = link_stamp[0];
    for (int k = 1; k < LINKS; k++) begin
      if (stamp_newer(link_stamp[k], newest)) begin
        newest = link_stamp[k];
      end
    end
    return newest;
  endfunction

  function automatic logic [11:0] oldest_stream_stamp();
    logic [11:0] oldest;
    oldest = link_stamp[0];
    for (int k = 1; k < LINKS; k++) begin
      if (stamp_newer(oldest, link_stamp[k])) begin
        oldest = link_stamp[k];
      end
    end
    return oldest;
  endfunction

  // Streams end on the same stamp on every link, whose end-of-event word closes the run
  task automatic stop_streams(output logic [11:0] last);
    logic [11:0] target;
    target = newest_stream_stamp() + 1;
    for (int k = 0; k < LINKS; k++) begin
      while (link_stamp[k] != target) begin
        #0.5;
      end
      streaming[k] = 1'b0;
    end
    last = target - 1;
    wait_queues_empty();
  endtask

  task automatic wait_stamps(int stamps);
    logic [11:0] target;
    target = oldest_stream_stamp() + 12'(stamps);
    while (stamp_newer(target, oldest_stream_stamp())) begin
      #10;
    end
  endtask

  //--------------------------------------------------------------------------
  // Bring-up, runs and counters
  //--------------------------------------------------------------------------

  task automatic wait_ready(bit level, real timeout_ns = 400.0);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (arr_ready !== level) begin
      #1;
      if ($realtime > limit) begin
        fail($sformatf("arr_ready never became %0d", level));
        return;
      end
    end
  endtask

  task automatic power_up();
    for (int j = 0; j < OUTPUTS; j++) begin
      array_fill[j] = 0;
      array_outstanding[j] = 0;
      array_hold[j] = 1'b0;
      checking[j] = 1'b0;
      next_stamp[j] = 12'h0;
      last_flagged[j] = 12'h0;
    end
    for (int k = 0; k < LINKS; k++) begin
      rx_data[k] = 64'h0;
      streaming[k] = 1'b0;
      window_open[k] = 1'b0;
      window_words[k] = 0;
      window_cycles[k] = 0;
      link_stamp[k] = 12'h0;
      bin_offset[k] = 16'h0;
      bin_shift[k] = 4'h0;
      for (int entry = 0; entry < 256; entry++) begin
        table_known[k][entry] = 1'b0;
        table_entry[k][entry] = 64'h0;
      end
    end
    clear_predictions();
    clear_totals();

    #50;
    for (int k = 0; k < LINKS; k++) begin
      lnk_rst_n[k] = 1'b1;
    end
    #7;
    presetn = 1'b1;
    #11;
    $asserton(0, dut);
    rst_n = 1'b1;
    wait_ready(1'b1);
    @(negedge arr_clk);
    array_armed = 1'b1;
    wait_register_access();
    apb_check(REG_ID, ID_VALUE);
  endtask

  // Every reset back on, so that a second test in the same run starts as from power-up
  task automatic power_down();
    disarm_scoreboard();
    recording = 1'b0;
    array_armed = 1'b0;
    $assertoff(0, dut);
    rst_n = 1'b0;
    presetn = 1'b0;
    for (int k = 0; k < LINKS; k++) begin
      lnk_rst_n[k] = 1'b0;
    end
    #200;
  endtask

  // The APB side sees the core leave reset through its own synchroniser, a few pclk cycles after arr_ready
  task automatic wait_register_access();
    logic [31:0] value;
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb_read(REG_ID, value, EXPECT_EITHER);
      if (!last_apb_error) begin
        return;
      end
    end
    fail("every register access still ends with PSLVERR after the core reset");
  endtask

  task automatic start_run(logic [11:0] start);
    apb_write(REG_START_STAMP, 32'(start));
    arm_scoreboard(start);
    record_from = start;
    recording = 1'b1;
    apb_write(REG_CTRL, 32'h1);
    #20;
  endtask

  task automatic stop_run();
    disarm_scoreboard();
    recording = 1'b0;
    apb_write(REG_CTRL, 32'h0);
    #20;
  endtask

  task automatic check_link_counters(int k, bit overflow_known = 1'b1);
    logic [31:0] value;
    for (int index = 0; index < 7; index++) begin
      if (index == LINK_OVERFLOW && !overflow_known) begin
        continue;
      end
      if (index != LINK_OVERFLOW && !link_exact[k]) begin
        continue;
      end
      apb_read(link_register(k, index), value);
      if (longint'(value) != predicted[k][index]) begin
        fail($sformatf("link %0d %s reads %0d, expected %0d", k, link_counter_name(index), value, predicted[k][index]));
      end
    end
  endtask

  task automatic check_output_counters(int j, bit copies_known = 1'b1, bit early_known = 1'b1, bit full_known = 1'b1);
    logic [31:0] value;
    longint expected_value [8];
    expected_value[OUT_COPIES] = delivered_copies[j];
    expected_value[OUT_LATE] = late_predicted[j];
    expected_value[OUT_EARLY] = early_predicted[j];
    expected_value[OUT_CLOSED] = closed_predicted[j];
    expected_value[OUT_FULL] = full_predicted[j];
    expected_value[OUT_STAMPS] = drained_stamps[j];
    expected_value[OUT_INCOMPLETE] = flagged_stamps[j];
    expected_value[OUT_BEATS] = beats_seen[j];
    for (int index = 0; index < 8; index++) begin
      if ((index == OUT_COPIES && !copies_known) || (index == OUT_EARLY && !early_known) || (index == OUT_FULL && !full_known)) begin
        continue;
      end
      apb_read(output_register(j, index), value);
      if (longint'(value) != expected_value[index]) begin
        fail($sformatf("output %0d %s reads %0d, expected %0d", j, output_counter_name(index), value, expected_value[index]));
      end
    end
  endtask

  task automatic check_all_counters();
    for (int k = 0; k < LINKS; k++) begin
      check_link_counters(k);
    end
    for (int j = 0; j < OUTPUTS; j++) begin
      check_output_counters(j);
    end
  endtask

  task automatic read_counter(logic [15:0] address, output longint value);
    logic [31:0] data;
    apb_read(address, data);
    value = longint'(data);
  endtask

  // Core reset in the middle of whatever runs: the run and the counters start again
  task automatic pulse_core_reset(real hold_ns);
    disarm_scoreboard();
    recording = 1'b0;
    rst_n = 1'b0;
    #(hold_ns);
    clear_predictions();
    clear_totals();
    rst_n = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  function automatic logic [11:0] random_start();
    return 12'(64 + $urandom % 3900);
  endfunction

  function automatic void print_figure(string name, string value);
    $display("FIGURE %s %s", name, value);
  endfunction

  // Every link a word each lnk_clk cycle, five hits per stamp, 1.8 outputs per hit
  task automatic test_workload();
    logic [11:0] start;
    int stamps;
    longint overflow;
    longint taken;
    longint offered_cycles;
    realtime begin_time;
    stamps = 150;
    power_up();
    program_standard();
    start = random_start();
    start_run(start);
    copies_expected_run = 0;
    copies_delivered_run = 0;
    hits_recorded_run = 0;
    measuring = 1'b1;
    begin_time = $realtime;
    push_join(start);
    push_standard_run(start, stamps);
    wait_queues_empty();
    wait_drained(start + 12'(stamps - 1));
    measuring = 1'b0;
    note($sformatf("%0d stamps drained in %0.1f ns", stamps, $realtime - begin_time));

    check_all_counters();
    taken = 0;
    offered_cycles = 0;
    for (int k = 0; k < LINKS; k++) begin
      read_counter(link_register(k, LINK_OVERFLOW), overflow);
      taken += window_words[k] - overflow;
      offered_cycles += window_cycles[k];
    end
    if (offered_cycles == 0 || hits_recorded_run == 0 || copies_expected_run == 0) begin
      fail("the workload offered nothing to measure");
      return;
    end
    print_figure("link_load_pct", $sformatf("%0.2f", 100.0 * real'(taken) / real'(offered_cycles)));
    print_figure("outputs_per_hit", $sformatf("%0.3f", real'(copies_expected_run) / real'(hits_recorded_run)));
    print_figure("delivered_pct", $sformatf("%0.2f", 100.0 * real'(copies_delivered_run) / real'(copies_expected_run)));
  endtask

  // Accesses counted since each side's own reset, so that a reset can follow an odd or even count
  int accesses_at_presetn = 0;
  int accesses_at_core_reset = 0;

  task automatic write_run_at_parity(bit odd, bit core_side);
    int since;
    since = apb_accesses - (core_side ? accesses_at_core_reset : accesses_at_presetn);
    if (((since + 1) % 2 == 1) != odd) begin
      apb_check(REG_ID, ID_VALUE);
    end
    apb_write(REG_CTRL, 32'h1);
  endtask

  task automatic restart_after_core_reset();
    logic [11:0] start;
    wait_ready(1'b1);
    wait_register_access();
    program_standard();
    start = newest_stream_stamp() + 12;
    start_run(start);
    if (!stamp_newer(start, newest_stream_stamp())) begin
      fail("the links passed the new start stamp before RUN was set");
    end
  endtask

  task automatic test_resets();
    logic [11:0] start;
    logic [11:0] last;
    logic [31:0] value;
    bit taken;
    int link;
    spread_link_clocks();
    power_up();
    program_standard();
    start_streams(12'd500);
    start = newest_stream_stamp() + 12;
    start_run(start);
    wait_stamps(12);

    // APB reset alone: core state and traffic go on untouched
    for (int odd = 1; odd >= 0; odd--) begin
      /* verilator unroll_disable */
      write_run_at_parity(odd[0], 1'b1);
      #(real'($urandom % 10));
      presetn = 1'b0;
      #(25.0 + real'($urandom % 10));
      presetn = 1'b1;
      accesses_at_presetn = apb_accesses;
      apb_check(REG_ID, ID_VALUE);
      apb_check(REG_CTRL, 32'h1);
      apb_check(REG_LINK_EN, 32'hFF);
      apb_check(REG_STATUS, 32'h100, 32'h1FF);
      wait_stamps(6);
    end

    // link reset alone: the other links go on, the link rejoins at an end-of-event word
    for (int odd = 1; odd >= 0; odd--) begin
      /* verilator unroll_disable */
      link = odd ? 5 : 2;
      write_run_at_parity(odd[0], 1'b0);
      allow_all_outputs(newest_stream_stamp() + 2);
      lnk_rst_n[link] = 1'b0;
      #(30.0 + real'($urandom % 7));
      lnk_rst_n[link] = 1'b1;
      allow_all_outputs(newest_stream_stamp() + 3);
      apb_check(REG_ID, ID_VALUE);
      wait_stamps(12);
    end

    // core reset alone: PSLVERR while it lasts, no replayed write after it
    // A stale hit on each even link just before it leaves STAMP_ERRORS counts that the reset must clear.
    for (int odd = 1; odd >= 0; odd--) begin
      /* verilator unroll_disable */
      write_run_at_parity(odd[0], 1'b0);
      disarm_scoreboard();
      recording = 1'b0;
      for (int k = 0; k < LINKS; k += 2) begin
        push_word(k, hit_word(k, link_stamp[k] - 100, 0), 1'b0, CLASS_STAMP_ERROR);
      end
      #200;
      #(real'($urandom % 10));
      rst_n = 1'b0;
      #80;
      apb_write(REG_START_STAMP, 32'h0AB, EXPECT_ERROR);
      apb_read(REG_ID, value, EXPECT_ERROR);
      if (arr_ready !== 1'b0) begin
        fail("arr_ready stayed 1 during the core reset");
      end
      clear_predictions();
      clear_totals();
      #(real'($urandom % 10));
      rst_n = 1'b1;
      accesses_at_core_reset = apb_accesses;
      apb_write(REG_START_STAMP, 32'h5A5, EXPECT_EITHER);
      taken = !last_apb_error;
      wait_register_access();
      apb_read(REG_START_STAMP, value);
      if (value != (taken ? 32'h5A5 : 32'h0)) begin
        fail($sformatf("START_STAMP reads 0x%03h after a write that %s", value, taken ? "was taken" : "ended with PSLVERR"));
      end
      apb_check(REG_CTRL, 32'h0);
      apb_check(REG_LINK_EN, 32'h0);
      restart_after_core_reset();
      wait_stamps(14);
    end

    stop_streams(last);
    wait_drained(last);
    for (int k = 0; k < LINKS; k++) begin
      link_exact[k] = 1'b0;
      apb_check(link_register(k, LINK_OVERFLOW), 32'h0);
      apb_check(link_register(k, LINK_HITS), 32'(predicted[k][LINK_HITS]));
      apb_check(link_register(k, LINK_EOE), 32'(predicted[k][LINK_EOE]));
      apb_check(link_register(k, LINK_STAMP_ERRORS), 32'(predicted[k][LINK_STAMP_ERRORS]));
    end
    for (int j = 0; j < OUTPUTS; j++) begin
      check_output_counters(j);
    end
  endtask

  task automatic test_runstart();
    logic [11:0] start;
    logic [11:0] stamp;
    int stamps;

    power_up();
    program_standard();

    // links at START_STAMP, after words sent while stopped
    start = random_start();
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 3; i++) begin
        /* verilator unroll_disable */
        push_standard_stamp(k, start + 12'(i), 1'b0);
      end
    end
    wait_queues_empty();
    #50;
    start_run(start);
    push_join(start);
    push_standard_run(start, 16);
    wait_queues_empty();
    wait_drained(start + 15);
    stop_run();

    // links 1000 stamps ahead: they join at once, and every stamp up to theirs is incomplete
    start = start + 100;
    stamps = 130;
    start_run(start);
    for (int s = 0; s <= 1000; s++) begin
      /* verilator unroll_disable */
      require_flag_all(start + 12'(s));
    end
    allow_all_outputs(start + 1000);
    push_standard_run(start + 1000, stamps);
    wait_queues_empty();
    wait_drained(start + 12'(1000 + stamps - 1), 4000.0);
    check_clean_tail(start + 12'(1000 + stamps - 1), 20);
    stop_run();

    // links 3000 stamps ahead, which is 1096 behind: discarded until they reach START_STAMP - 1
    start = start + 1300;
    start_run(start);
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      stamp = start + 3000;
      while (stamp_distance(start - 1, stamp) > 8) begin
        push_word(k, eoe_word(stamp), 1'b0, CLASS_DISCARDED);
        stamp = stamp + 8;
      end
      while (stamp != start) begin
        push_word(k, eoe_word(stamp), 1'b0, CLASS_DISCARDED);
        stamp = stamp + 1;
      end
    end
    push_standard_run(start, 16);
    wait_queues_empty();
    wait_drained(start + 15);
    stop_run();

    // link 4 joins in the middle of the first stamp and link 6 in the middle of the second,
    // and link 3 sees a malformed word of the first stamp before its clean join
    start = start + 200;
    start_run(start);
    require_flag_all(start);
    require_flag_all(start + 1);
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      if (k == 4) begin
        push_idle(k, 4);
        push_hit(k, start, 3);
        push_hit(k, start, 4);
        push_eoe(k, start);
      end else if (k == 6) begin
        push_idle(k, 10);
        push_hit(k, start + 1, 2);
        push_hit(k, start + 1, 4);
        push_eoe(k, start + 1);
      end else begin
        if (k == 3) begin
          push_word(k, {2'b11, start, 50'($urandom)}, 1'b0, CLASS_DISCARDED);
        end
        push_word(k, eoe_word(start - 1), 1'b0, CLASS_DISCARDED);
        push_standard_stamp(k, start);
      end
      for (int i = (k == 6) ? 2 : 1; i < 16; i++) begin
        /* verilator unroll_disable */
        push_standard_stamp(k, start + 12'(i));
      end
    end
    wait_queues_empty();
    wait_drained(start + 15);

    for (int k = 0; k < LINKS; k++) begin
      check_link_counters(k);
    end
    for (int j = 0; j < OUTPUTS; j++) begin
      check_output_counters(j, 1'b1, 1'b0);
    end
  endtask

  task automatic test_credits();
    logic [11:0] last;
    spread_link_clocks();
    power_up();
    program_standard();
    start_streams(12'd900);
    restart_after_core_reset();
    wait_stamps(10);

    // starvation: neither beats taken nor credits returned for a microsecond
    for (int j = 0; j < OUTPUTS; j++) begin
      array_hold[j] = 1'b1;
    end
    #1000;
    for (int j = 0; j < OUTPUTS; j++) begin
      array_hold[j] = 1'b0;
    end
    wait_stamps(30);

    // starvation again, and a core reset while the array buffer is full
    for (int j = 0; j < OUTPUTS; j++) begin
      array_hold[j] = 1'b1;
    end
    #300;
    for (int j = 0; j < OUTPUTS; j++) begin
      if (array_fill[j] != ARRAY_BUFFER) begin
        fail($sformatf("output %0d left %0d of %0d array entries unused during starvation", j, ARRAY_BUFFER - array_fill[j], ARRAY_BUFFER));
      end
    end
    disarm_scoreboard();
    recording = 1'b0;
    rst_n = 1'b0;
    wait_ready(1'b0, 100.0);
    #60;
    clear_predictions();
    clear_totals();
    rst_n = 1'b1;

    // the run starts again while the array is still full, so no beat may leave before a credit
    restart_after_core_reset();
    #300;
    for (int j = 0; j < OUTPUTS; j++) begin
      array_hold[j] = 1'b0;
    end
    wait_stamps(25);
    stop_streams(last);
    wait_drained(last);
    for (int k = 0; k < LINKS; k++) begin
      link_exact[k] = 1'b0;
      apb_check(link_register(k, LINK_HITS), 32'(predicted[k][LINK_HITS]));
    end
    for (int j = 0; j < OUTPUTS; j++) begin
      check_output_counters(j, 1'b1, 1'b0);
    end
  endtask

  // Contention: every hit of every link goes to outputs 0 and 1
  task automatic test_overflow();
    logic [11:0] start;
    logic [11:0] stamp;
    longint value;
    longint sum;
    longint hits_total;
    longint overflow_total;
    spread_link_clocks();
    power_up();
    program_bins();
    for (int k = 0; k < LINKS; k++) begin
      write_entry(k, 0, {make_route(8'h02), make_route(8'h01)});
    end
    apb_write(REG_LINK_EN, 32'hFF);
    start = random_start();
    start_run(start);

    // full slots alone: four links give twenty copies per stamp and output
    push_join(start);
    for (int i = 0; i < 10; i++) begin
      /* verilator unroll_disable */
      stamp = start + 12'(i);
      for (int k = 0; k < LINKS; k++) begin
        /* verilator unroll_disable */
        for (int h = 0; h < 5; h++) begin
          /* verilator unroll_disable */
          if (k < 4) begin
            push_hit(k, stamp, 0);
          end else begin
            push_idle(k, 1);
          end
        end
        push_eoe(k, stamp);
        push_idle(k, 8);
      end
    end
    wait_queues_empty();
    wait_drained(start + 9);
    for (int k = 0; k < LINKS; k++) begin
      check_link_counters(k);
    end
    for (int j = 0; j < 2; j++) begin
      check_output_counters(j);
    end

    // FIFO overflow: eight links at full rate into two outputs
    free_flags = 1'b1;
    for (int i = 10; i < 50; i++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < LINKS; k++) begin
        /* verilator unroll_disable */
        for (int h = 0; h < 5; h++) begin
          /* verilator unroll_disable */
          push_hit(k, start + 12'(i), 0);
        end
        push_eoe(k, start + 12'(i));
      end
    end
    for (int i = 50; i < 62; i++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < LINKS; k++) begin
        /* verilator unroll_disable */
        push_word(k, eoe_word(start + 12'(i)), 1'b1, CLASS_UNKNOWN);
        push_idle(k, 16);
      end
    end
    wait_queues_empty();
    wait_drained(start + 61, 5000.0);

    // every word sent is counted once, and every copy is written or counted as a drop
    hits_total = 0;
    overflow_total = 0;
    for (int k = 0; k < LINKS; k++) begin
      sum = 0;
      for (int index = 0; index < 7; index++) begin
        if (index == LINK_NO_ROUTE) begin
          continue;
        end
        read_counter(link_register(k, index), value);
        sum += value;
        if (index == LINK_HITS) begin
          hits_total += value;
        end
        if (index == LINK_OVERFLOW) begin
          overflow_total += value;
        end
      end
      if (sum != words_sent[k]) begin
        fail($sformatf("link %0d: counters add up to %0d words, %0d were sent", k, sum, words_sent[k]));
      end
    end
    if (overflow_total == 0) begin
      fail("no FIFO overflowed, so the overflow case was not reached");
    end
    note($sformatf("%0d words dropped at the FIFOs, %0d hits accepted", overflow_total, hits_total));
    for (int j = 0; j < 2; j++) begin
      sum = 0;
      for (int index = OUT_COPIES; index <= OUT_FULL; index++) begin
        read_counter(output_register(j, index), value);
        sum += value;
        if (index == OUT_COPIES && value != delivered_copies[j]) begin
          fail($sformatf("output %0d COPIES reads %0d, %0d were delivered", j, value, delivered_copies[j]));
        end
      end
      if (sum != hits_total) begin
        fail($sformatf("output %0d: written and dropped copies add up to %0d, %0d hits were accepted", j, sum, hits_total));
      end
      apb_check(output_register(j, OUT_STAMPS), 32'(drained_stamps[j]));
      apb_check(output_register(j, OUT_INCOMPLETE), 32'(flagged_stamps[j]));
      apb_check(output_register(j, OUT_BEATS), 32'(beats_seen[j]));
    end
  endtask

  // One link held in reset for 4,200 stamps, in steps of seven stamps with a broadcast hit each
  task automatic test_silent();
    logic [11:0] start;
    logic [11:0] stamp;
    int live [7];
    int step;
    int hitter;
    power_up();
    program_standard();
    for (int k = 0; k < LINKS; k++) begin
      write_entry(k, 7, {make_route(8'h00), make_route(8'hFF)});
    end
    start = random_start();
    start_run(start);
    push_join(start);
    push_standard_run(start, 10);
    wait_queues_empty();
    wait_drained(start + 9);
    beats_forbidden = 1'b1;
    lnk_rst_n[3] = 1'b0;
    note($sformatf("link 3 held in reset after stamp %0d", start + 9));

    step = 0;
    for (int k = 0; k < LINKS; k++) begin
      if (k != 3) begin
        live[step] = k;
        step++;
      end
    end
    stamp = start + 10;
    for (step = 0; step < 600; step++) begin
      hitter = live[step % 7];
      push_word(hitter, hit_word(hitter, stamp, 7), 1'b0, CLASS_HIT);
      for (int i = 0; i < 7; i++) begin
        /* verilator unroll_disable */
        push_word(live[i], eoe_word(stamp), 1'b0, CLASS_EOE);
      end
      stamp = stamp + 7;
    end
    while (words_sent[live[6]] < 300) begin
      #20;
    end
    apb_check(REG_STATUS, 32'h100, 32'h1FF);
    wait_queues_empty();
    apb_check(REG_STATUS, 32'h1FF, 32'h1FF);

    // the link comes back and rejoins, and still no stamp may close
    lnk_rst_n[3] = 1'b1;
    #20;
    for (step = 0; step < 20; step++) begin
      for (int k = 0; k < LINKS; k++) begin
        /* verilator unroll_disable */
        push_word(k, eoe_word(stamp), 1'b0, CLASS_UNKNOWN);
      end
      stamp = stamp + 1;
    end
    wait_queues_empty();
    #300;
    apb_check(REG_STATUS, 32'h1FF, 32'h1FF);
    stop_run();
    beats_forbidden = 1'b0;

    // a new run clears the stall
    start = stamp + 2;
    start_run(start);
    apb_check(REG_STATUS, 32'h100, 32'h1FF);
    push_join(start);
    push_standard_run(start, 12);
    wait_queues_empty();
    wait_drained(start + 11);
    for (int j = 0; j < OUTPUTS; j++) begin
      apb_check(output_register(j, OUT_STAMPS), 32'(drained_stamps[j]));
      apb_check(output_register(j, OUT_INCOMPLETE), 32'(flagged_stamps[j]));
      apb_check(output_register(j, OUT_BEATS), 32'(beats_seen[j]));
    end
  endtask

  typedef enum int {
    LOSS_NONE,
    LOSS_STALE,
    LOSS_MALFORMED
  } loss_t;

  // Leading links in lead[] start the given number of stamps ahead. A link with a loss sends it
  // after stamp loss_at[k]: two stale hits, three stamps old and of that stamp, or one malformed word.
  task automatic push_skewed(logic [11:0] start, int stamps, bit lead [LINKS], int skew,
                             loss_t loss [LINKS], int loss_at [LINKS]);
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      if (!lead[k]) begin
        push_idle(k, 6 * skew);
      end
      push_word(k, eoe_word(start - 1), 1'b0, CLASS_DISCARDED);
      for (int i = 0; i < stamps; i++) begin
        /* verilator unroll_disable */
        push_standard_stamp(k, start + 12'(i));
        if (i == loss_at[k] && loss[k] == LOSS_STALE) begin
          push_word(k, hit_word(k, start + 12'(i - 3), 0), 1'b0, CLASS_STAMP_ERROR);
          push_word(k, hit_word(k, start + 12'(i), 1), 1'b0, CLASS_STAMP_ERROR);
        end
        if (i == loss_at[k] && loss[k] == LOSS_MALFORMED) begin
          push_word(k, {2'b11, start + 12'(i + 1), 50'($urandom)}, 1'b0, CLASS_MALFORMED);
        end
      end
    end
  endtask

  task automatic test_skew();
    logic [11:0] start;
    logic [11:0] horizon;
    bit lead [LINKS];
    loss_t loss [LINKS];
    int loss_at [LINKS];
    int link;
    power_up();
    program_standard();

    // five and six stamps: no copy lost
    // Leading link 3 sends two stale words after stamp 10. The lagging links keep stamp 9
    // open until the horizon of the second one arrives, so stamps 9 and 10 must be flagged.
    start = random_start();
    for (int skew = 5; skew <= 6; skew++) begin
      /* verilator unroll_disable */
      start_run(start);
      for (int k = 0; k < LINKS; k++) begin
        lead[k] = (k < 4);
        loss[k] = LOSS_NONE;
      end
      loss[3] = LOSS_STALE;
      loss_at[3] = 10;
      require_flag_all(start + 9);
      require_flag_all(start + 10);
      allow_all_outputs(start + 10);
      push_skewed(start, 30, lead, skew, loss, loss_at);
      wait_queues_empty();
      wait_drained(start + 29);
      stop_run();
      for (int k = 0; k < LINKS; k++) begin
        check_link_counters(k);
      end
      for (int j = 0; j < OUTPUTS; j++) begin
        check_output_counters(j);
      end
      note($sformatf("links %0d stamps apart done", skew));
      start = start + 40;
    end

    // eight stamps: once the lagging links start, every copy of a leading link is early
    start_run(start);
    early_from = start + 8;
    for (int k = 0; k < LINKS; k++) begin
      lead[k] = (k % 2 == 0);
      early_watch[k] = lead[k];
      loss[k] = LOSS_NONE;
    end
    push_skewed(start, 30, lead, 8, loss, loss_at);
    wait_queues_empty();
    wait_drained(start + 29);
    for (int k = 0; k < LINKS; k++) begin
      early_watch[k] = 1'b0;
      check_link_counters(k);
    end
    for (int j = 0; j < OUTPUTS; j++) begin
      check_output_counters(j);
    end

    // six stamps inside each partition, with a loss on the leading link
    // The loss raises the leading link's horizon h, which then waits at one input of the
    // partition's switch while the switch watermark follows the lagging link, about five
    // stamps behind, so several watermarks on each output carry h ahead of their own stamp.
    // A stale hit of stamp i gives h = i, and a malformed word after stamp i gives h = i + 1.
    // Every output flags the stamps from the horizon's arrival up to h, with h - 1 and h for
    // certain. Each pass leads with the other link of every partition.
    for (int pass = 0; pass < 2; pass++) begin
      /* verilator unroll_disable */
      stop_run();
      start = start + 40;
      start_run(start);
      for (int k = 0; k < LINKS; k++) begin
        lead[k] = (k % 2 == pass);
        loss[k] = LOSS_NONE;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        /* verilator unroll_disable */
        link = 2 * p + pass;
        loss[link] = (p + pass) % 2 == 0 ? LOSS_STALE : LOSS_MALFORMED;
        loss_at[link] = 8 + 4 * p;
        horizon = start + 12'(loss_at[link]) + (loss[link] == LOSS_MALFORMED ? 12'd1 : 12'd0);
        require_flag_all(horizon - 1);
        require_flag_all(horizon);
        allow_all_outputs(horizon);
      end
      push_skewed(start, 30, lead, 6, loss, loss_at);
      wait_queues_empty();
      wait_drained(start + 29);
    end
    for (int k = 0; k < LINKS; k++) begin
      check_link_counters(k);
    end
    for (int j = 0; j < OUTPUTS; j++) begin
      check_output_counters(j);
    end
  endtask

  // Neighbouring links send correlated bursts of two copies per hit into one output
  task automatic test_bursts();
    logic [11:0] start;
    logic [11:0] stamp;
    bit burst;
    int target;
    power_up();
    program_bins();
    for (int k = 0; k < LINKS; k++) begin
      write_entry(k, 0, {make_route(8'h00), make_route(8'(1 << (1 + k % 6)))});
      if (k < 2 || k > 5) begin
        target = (k < 2) ? 0 : 7;
        write_entry(k, 1, {make_route(8'(1 << target)), make_route(8'(1 << target))});
      end
      if (k < 2) begin
        write_entry(k, 2, {make_route(8'h04), make_route(8'h04)});
      end
    end
    apb_write(REG_LINK_EN, 32'hFF);
    start = random_start();
    start_run(start);
    push_join(start);
    for (int i = 0; i < 40; i++) begin
      /* verilator unroll_disable */
      stamp = start + 12'(i);
      burst = (i >= 6 && i < 10) || (i >= 16 && i < 20) || (i >= 26 && i < 29);
      for (int k = 0; k < LINKS; k++) begin
        /* verilator unroll_disable */
        for (int h = 0; h < 5; h++) begin
          /* verilator unroll_disable */
          push_hit(k, stamp, (burst && (k < 2 || k > 5) && h < 4) ? 1 : 0);
        end
        push_eoe(k, stamp);
      end
    end
    wait_queues_empty();
    wait_drained(start + 39);

    // A malformed word on link 5 while links 0 and 1 flood output 2 and output 3 is idle.
    // Links 4 to 7 run two words late, so that the watermark carrying the horizon reaches
    // the stage-3 switch of outputs 2 and 3 while the flood holds output 2.
    stamp = start + 40;
    require_flag_all(stamp);
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      if (k >= 4) begin
        push_idle(k, 2);
      end
      if (k == 5) begin
        push_word(k, {2'b00, stamp, 50'($urandom)}, 1'b0, CLASS_MALFORMED);
      end
      push_eoe(k, stamp);
      if (k < 2) begin
        for (int h = 0; h < 4; h++) begin
          /* verilator unroll_disable */
          push_hit(k, stamp + 1, 2);
        end
      end
      for (int i = 1; i < 4; i++) begin
        /* verilator unroll_disable */
        push_eoe(k, stamp + 12'(i));
      end
    end
    wait_queues_empty();
    wait_drained(start + 43);
    check_all_counters();
  endtask

  // arr_clk and arr_phase against clk_fast on the first edges after the dividers are released
  task automatic watch_divider(string what, bit first_edge_known);
    bit pulse [64];
    bit phase [64];
    bit ready [64];
    int first_gap;
    int first_divided;
    int last_pulse;
    for (int e = 0; e < 64; e++) begin
      @(posedge clk_fast);
      #(real'(fast_high_ps) / 2000.0);
      pulse[e] = (arr_clk === 1'b1);
      phase[e] = (arr_phase === 1'b1);
      ready[e] = (arr_ready === 1'b1);
    end

    first_gap = -1;
    for (int e = 0; e < 64; e++) begin
      if (!pulse[e]) begin
        first_gap = e;
        break;
      end
    end
    if (first_gap < 1 || first_gap > 12) begin
      fail($sformatf("%s: arr_clk never settled to one pulse in four clk_fast edges", what));
      return;
    end
    if (first_edge_known && first_gap != 1) begin
      fail($sformatf("%s: arr_clk pulsed on %0d clk_fast edges before its first gap, expected only the first edge", what, first_gap));
    end
    first_divided = first_gap - 1;
    for (int e = first_divided; e < 64; e++) begin
      if (pulse[e] != ((e - first_divided) % 4 == 0)) begin
        fail($sformatf("%s: arr_clk %s on clk_fast edge %0d after release", what, pulse[e] ? "pulsed" : "missed a pulse", e + 1));
        break;
      end
    end

    last_pulse = -1;
    for (int e = 1; e < 64; e++) begin
      if (ready[e] != ready[e - 1] && !pulse[e]) begin
        fail($sformatf("%s: arr_ready changed between arr_clk edges", what));
      end
      if (pulse[e] && e > first_divided) begin
        if (last_pulse >= 0 && ready[e] && ready[last_pulse] && phase[e] == phase[last_pulse]) begin
          fail($sformatf("%s: arr_phase did not toggle on clk_fast edge %0d", what, e + 1));
        end
        last_pulse = e;
      end
    end
    if (!ready[63]) begin
      fail($sformatf("%s: arr_ready still 0 sixteen arr_clk cycles after release", what));
    end
    note($sformatf("%s: arr_clk divided from clk_fast edge %0d after release", what, first_divided + 1));
  endtask

  // While the divider is held, every clk_fast edge passes to arr_clk
  task automatic check_held(string what);
    for (int e = 0; e < 8; e++) begin
      @(posedge clk_fast);
      #(real'(fast_high_ps) / 2000.0);
      if (arr_clk !== 1'b1) begin
        fail($sformatf("%s: arr_clk missed a clk_fast edge while the divider is held", what));
        break;
      end
    end
  endtask

  typedef enum int {
    SHIFT_ZEROS,
    SHIFT_ONES,
    SHIFT_RANDOM
  } shift_pattern_t;

  // The longest chain holds at most 1,000 flops (SCAN_MAX_LENGTH). Each
  // pattern shifts a different length, none a multiple of four, so that a
  // phase counter left running through the shift ends out of phase.
  localparam int SHIFT_CYCLES = 1009;

  function automatic string pattern_name(shift_pattern_t pattern);
    case (pattern)
      SHIFT_ZEROS: return "0s";
      SHIFT_ONES: return "1s";
      default: return "random bits";
    endcase
  endfunction

  // Shift mode: every clk_fast edge reaches arr_clk, new bits on every scan_in port each cycle
  task automatic shift_scan(string what, shift_pattern_t pattern, int cycles);
    for (int c = 0; c < cycles; c++) begin
      /* verilator unroll_disable */
      @(posedge clk_fast);
      #(real'(fast_high_ps) / 2000.0);
      if (arr_clk !== 1'b1) begin
        fail($sformatf("%s: arr_clk missed clk_fast edge %0d of the shift", what, c + 1));
        break;
      end
      case (pattern)
        SHIFT_ZEROS: scan_in = '0;
        SHIFT_ONES: scan_in = '1;
        default: scan_in = {$urandom, $urandom};
      endcase
    end
  endtask

  // scan_en falls 0.3 of a period after an edge, so the first edge after it must pass to arr_clk
  task automatic end_shift(string what);
    @(posedge clk_fast);
    #(period_ns * 0.3);
    scan_en = 1'b0;
    watch_divider(what, 1'b1);
    #5;
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  // A shift leaves every register but the phase counter undefined in a
  // netlist with its chains, so every reset follows it.
  task automatic reset_after_shift(string what);
    rst_n = 1'b0;
    presetn = 1'b0;
    for (int k = 0; k < LINKS; k++) begin
      lnk_rst_n[k] = 1'b0;
    end
    #40;
    for (int k = 0; k < LINKS; k++) begin
      lnk_rst_n[k] = 1'b1;
    end
    presetn = 1'b1;
    #11;
    rst_n = 1'b1;
    watch_divider($sformatf("core reset after %s", what), 1'b0);
    wait_register_access();
    apb_check(REG_CTRL, 32'h0);
  endtask

  function automatic void report_scenario(string what, int errors_before);
    if (error_count == errors_before) begin
      note($sformatf("phase scenario %s: passed", what));
    end else begin
      note($sformatf("phase scenario %s: FAILED with %0d errors", what, error_count - errors_before));
    end
  endfunction

  task automatic test_phase();
    int errors_before;
    string what;

    power_up();
    array_armed = 1'b0;

    // core resets
    for (int i = 0; i < 3; i++) begin
      /* verilator unroll_disable */
      errors_before = error_count;
      @(posedge clk_fast);
      #(real'(fast_high_ps) * 0.0005);
      rst_n = 1'b0;
      repeat (12) @(posedge clk_fast);
      check_held("core reset");
      if (arr_ready !== 1'b0) begin
        fail("arr_ready stayed 1 during the core reset");
      end
      @(posedge clk_fast);
      #(period_ns * (0.2 + 0.3 * i));
      rst_n = 1'b1;
      watch_divider("core reset", 1'b0);
      report_scenario($sformatf("core reset %0d, released %0.1f of a period after an edge", i + 1, 0.2 + 0.3 * i), errors_before);
    end

    // short shift
    errors_before = error_count;
    test_mode = 1'b1;
    #5;
    scan_en = 1'b1;
    repeat (12) @(posedge clk_fast);
    check_held("scan shift");
    end_shift("scan shift");
    reset_after_shift("scan");
    report_scenario("short scan shift with scan_in at 0, then every reset", errors_before);

    // full shifts with patterns
    for (int p = 0; p < 3; p++) begin
      /* verilator unroll_disable */
      errors_before = error_count;
      what = $sformatf("scan shift of %s", pattern_name(shift_pattern_t'(p)));
      test_mode = 1'b1;
      #5;
      scan_en = 1'b1;
      shift_scan(what, shift_pattern_t'(p), SHIFT_CYCLES + p);
      end_shift(what);
      reset_after_shift(what);
      report_scenario($sformatf("%s for %0d cycles, then every reset", what, SHIFT_CYCLES + p), errors_before);
    end

    // core reset under scan_en
    // The core reset releases through three clk_fast registers, so 16 cycles
    // of shift after rst_n rises leave it well released before scan_en falls.
    errors_before = error_count;
    what = "shift with a core reset";
    test_mode = 1'b1;
    #5;
    scan_en = 1'b1;
    shift_scan(what, SHIFT_RANDOM, 8);
    rst_n = 1'b0;
    shift_scan(what, SHIFT_RANDOM, 12);
    rst_n = 1'b1;
    shift_scan(what, SHIFT_RANDOM, 16);
    end_shift(what);
    reset_after_shift(what);
    report_scenario("core reset asserted and released with scan_en at 1, 16 cycles more shift, then every reset", errors_before);
  endtask

  task automatic check_entry(int k, int entry);
    apb_check(table_address(k, entry, 1'b0), table_entry[k][entry][31:0]);
    apb_check(table_address(k, entry, 1'b1), table_entry[k][entry][63:32]);
  endtask

  task automatic test_tables();
    logic [11:0] start;
    logic [11:0] stamp;
    logic [31:0] value;
    longint count;
    longint sum;
    longint sent;
    logic [63:0] word;
    logic [31:0] low;
    logic [31:0] high;
    power_up();

    // reset values and unmapped addresses
    apb_check(REG_CTRL, 32'h0);
    apb_check(REG_LINK_EN, 32'h0);
    apb_check(REG_START_STAMP, 32'h0);
    apb_check(REG_STATUS, 32'h0, 32'h1FF);
    apb_check(16'h0014, 32'h0);
    apb_check(16'h0300, 32'h0);
    apb_write(16'h0014, 32'hFFFF_FFFF);
    apb_check(16'h0014, 32'h0);

    // tables, read back while stopped
    program_standard();
    for (int k = 0; k < LINKS; k++) begin
      write_entry(k, 6, {make_route(8'h00), make_route(8'h00)});
      write_entry(k, 255, {make_route(8'h00), make_route(8'(1 << ((k + 5) % 8)))});
    end
    for (int k = 0; k < LINKS; k++) begin
      check_entry(k, k % 5);
      check_entry(k, 255);
      apb_check(link_register(k, LINK_BIN), {12'h0, bin_shift[k], bin_offset[k]});
    end

    // low half staged, written with the next high half
    low = $urandom;
    high = $urandom;
    apb_write(table_address(2, 20, 1'b0), low);
    apb_write(table_address(2, 20, 1'b1), high);
    table_entry[2][20] = {high, low};
    check_entry(2, 20);
    low = $urandom;
    apb_write(table_address(2, 20, 1'b0), low);
    check_entry(2, 20);
    high = $urandom;
    apb_write(table_address(2, 21, 1'b1), high);
    table_entry[2][21] = {high, low};
    check_entry(2, 21);

    // refused while running
    start = random_start();
    start_run(start);
    apb_write(REG_LINK_EN, 32'h0F, EXPECT_ERROR);
    apb_write(REG_START_STAMP, 32'(start + 5), EXPECT_ERROR);
    apb_write(link_register(3, LINK_BIN), 32'h0, EXPECT_ERROR);
    apb_write(table_address(1, 0, 1'b0), 32'h0, EXPECT_ERROR);
    apb_write(table_address(1, 0, 1'b1), 32'h0, EXPECT_ERROR);
    apb_read(table_address(1, 0, 1'b0), value, EXPECT_ERROR);
    apb_check(REG_LINK_EN, 32'hFF);
    apb_check(REG_START_STAMP, 32'(start));
    apb_check(link_register(3, LINK_BIN), {12'h0, bin_shift[3], bin_offset[3]});
    apb_check(REG_STATUS, 32'h100, 32'h1FF);
    apb_check(REG_CTRL, 32'h1);

    // traffic through the tables, with no-route hits, clamped bins, malformed and stale words
    // Link 1 sends 300 malformed words in stamp 10, which carries MALFORMED past its low byte.
    // Link 4 loses the end-of-event word of stamp 10 and a hit of 11 as malformed words, so its
    // watermark of 11 must carry a horizon of 11 and flag both stamps.
    push_join(start);
    for (int i = 0; i < 12; i++) begin
      /* verilator unroll_disable */
      stamp = start + 12'(i);
      for (int k = 0; k < LINKS; k++) begin
        /* verilator unroll_disable */
        if (i == 11 && k == 4) begin
          push_word(k, {2'b11, stamp, 50'($urandom)}, 1'b0, CLASS_MALFORMED);
        end
        for (int h = 0; h < 5; h++) begin
          /* verilator unroll_disable */
          push_hit(k, stamp, h);
        end
        case (i)
          3: begin
            if (k == 5) begin
              push_word(k, {2'b00, stamp, 50'($urandom)}, 1'b0, CLASS_MALFORMED);
            end else begin
              push_hit(k, stamp, 6);
            end
          end
          6: begin
            if (k == 6) begin
              push_word(k, hit_word(k, stamp - 1, 0), 1'b0, CLASS_STAMP_ERROR);
            end else begin
              word = hit_word(k, stamp, 0);
              word[45:30] = bin_offset[k] - 1;
              push_word(k, word, 1'b1, CLASS_HIT);
            end
          end
          7: begin
            if (k == 3) begin
              push_word(k, hit_word(k, stamp - 1, 1), 1'b0, CLASS_STAMP_ERROR);
            end
          end
          9: begin
            if (k == 2) begin
              push_word(k, {2'b11, stamp, 50'($urandom)}, 1'b0, CLASS_MALFORMED);
            end else begin
              word = hit_word(k, stamp, 0);
              word[45:30] = bin_offset[k] + (16'd256 << bin_shift[k]);
              push_word(k, word, 1'b1, CLASS_HIT);
            end
          end
          10: begin
            if (k == 1) begin
              for (int m = 0; m < 300; m++) begin
                /* verilator unroll_disable */
                push_word(k, {2'b00, stamp, 50'($urandom)}, 1'b0, CLASS_MALFORMED);
              end
            end
          end
          default: begin
          end
        endcase
        if (i == 10 && k == 4) begin
          push_word(k, {2'b00, stamp, 50'($urandom)}, 1'b0, CLASS_MALFORMED);
        end else begin
          push_eoe(k, stamp);
        end
      end
    end
    require_flag_all(start + 3);
    allow_all_outputs(start + 6);
    require_flag_all(start + 9);
    require_flag_all(start + 10);
    require_flag_all(start + 11);
    wait_queues_empty();
    wait_drained(start + 11);
    check_all_counters();

    // stopped again: the same writes are taken, and a counter clears when written
    stop_run();
    apb_write(REG_LINK_EN, 32'h7F);
    apb_check(REG_LINK_EN, 32'h7F);
    apb_write(REG_START_STAMP, 32'h123);
    apb_check(REG_START_STAMP, 32'h123);
    write_bin(3, 16'h1234, 4'h5);
    apb_check(link_register(3, LINK_BIN), 32'h0005_1234);
    check_entry(1, 0);
    apb_write(link_register(0, LINK_HITS), 32'h0);
    apb_check(link_register(0, LINK_HITS), 32'h0);
    apb_write(output_register(3, OUT_STAMPS), 32'h1234);
    apb_check(output_register(3, OUT_STAMPS), 32'h0);

    // the other counters of those partitions keep their counts
    predicted[0][LINK_HITS] = 0;
    for (int k = 0; k < 4; k++) begin
      check_link_counters(k);
    end

    // RUN cleared under traffic on link 7 alone
    // Entry 0 gets no route, because the write to CTRL leaves table address 0 behind. The hits
    // caught between the stamp checker and the lookup must take the SRAM's last output, which
    // is a routed entry, so NO_ROUTE stays 0.
    write_entry(7, 0, {make_route(8'h00), make_route(8'h00)});
    apb_write(REG_LINK_EN, 32'h80);
    for (int index = LINK_HITS; index <= LINK_DISCARDED; index++) begin
      apb_write(link_register(7, index), 32'h0);
    end
    start = start + 100;
    apb_write(REG_START_STAMP, 32'(start));
    apb_write(REG_CTRL, 32'h1);
    push_word(7, eoe_word(start - 1), 1'b0, CLASS_UNKNOWN);
    for (int i = 0; i < 40; i++) begin
      /* verilator unroll_disable */
      for (int bin = 1; bin < 5; bin++) begin
        /* verilator unroll_disable */
        push_word(7, hit_word(7, start + 12'(i), bin), 1'b0, CLASS_UNKNOWN);
      end
      push_word(7, eoe_word(start + 12'(i)), 1'b0, CLASS_UNKNOWN);
    end
    sent = link_queue[7].size();
    #300;
    apb_write(REG_CTRL, 32'h0);
    wait_queues_empty();
    #100;
    apb_check(link_register(7, LINK_NO_ROUTE), 32'h0);
    sum = 0;
    for (int index = LINK_HITS; index <= LINK_DISCARDED; index++) begin
      if (index != LINK_NO_ROUTE) begin
        read_counter(link_register(7, index), count);
        sum += count;
      end
    end
    if (sum != sent) begin
      fail($sformatf("link 7: counters add up to %0d words after RUN was cleared under traffic, %0d were sent", sum, sent));
    end
  endtask

  // Random bins at five hits per stamp: some slots get more than sixteen copies
  task automatic test_random();
    logic [11:0] start;
    int stamps;
    longint full_total;
    stamps = 150;
    spread_link_clocks();
    power_up();
    program_standard();
    start = random_start();
    start_run(start);
    push_join(start);
    push_standard_run(start, stamps, 1'b1);
    wait_queues_empty();
    wait_drained(start + 12'(stamps - 1));
    check_all_counters();
    full_total = 0;
    for (int j = 0; j < OUTPUTS; j++) begin
      full_total += full_predicted[j];
    end
    note($sformatf("%0d copies dropped for full slots", full_total));
  endtask

  // A loss at one stamp, then more than half a wrap of end-of-event words
  task automatic test_wrap();
    logic [11:0] start;
    logic [11:0] stamp;
    power_up();
    program_standard();
    start = random_start();
    start_run(start);
    push_join(start);
    for (int i = 0; i < 10; i++) begin
      /* verilator unroll_disable */
      stamp = start + 12'(i);
      for (int k = 0; k < LINKS; k++) begin
        /* verilator unroll_disable */
        for (int h = 0; h < 5; h++) begin
          /* verilator unroll_disable */
          push_hit(k, stamp, h);
        end
        if (i == 4) begin
          if (k == 2) begin
            push_word(k, {2'b11, stamp, 50'($urandom)}, 1'b0, CLASS_MALFORMED);
          end else begin
            push_idle(k, 1);
          end
        end
        push_eoe(k, stamp);
      end
    end
    require_flag_all(start + 4);

    stamp = start + 11;
    for (int step = 0; step < 1060; step++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < LINKS; k++) begin
        /* verilator unroll_disable */
        push_eoe(k, stamp);
      end
      stamp = stamp + 2;
    end
    wait_queues_empty();
    wait_drained(stamp - 2, 5000.0);
    for (int i = 0; i < 10; i++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < LINKS; k++) begin
        /* verilator unroll_disable */
        push_standard_stamp(k, stamp + 12'(i));
      end
    end
    wait_queues_empty();
    wait_drained(stamp + 9);
    check_clean_tail(stamp + 9, 10);
    apb_check(REG_STATUS, 32'h100, 32'h1FF);
    check_all_counters();

    // link 6 silent from the run start while the others run 1,984 stamps ahead
    // That is less than half a wrap, so the stage-1 switch must pass the watermark on once
    // link 6 joins. START_STAMP gets bit 7 set, so that a start mark 128 stamps too old would
    // freeze the switch here.
    stop_run();
    start = (stamp + 12'd64) | 12'h080;
    start_run(start);
    push_join(start);
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      if (k != 6) begin
        for (int i = 0; i <= 1984; i += 8) begin
          /* verilator unroll_disable */
          push_eoe(k, start + 12'(i));
        end
      end
    end
    wait_queues_empty();
    push_eoe(6, start + 12'd1984);
    wait_queues_empty();
    wait_drained(start + 12'd1984, 8000.0);
    for (int i = 1985; i < 1990; i++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < LINKS; k++) begin
        /* verilator unroll_disable */
        push_standard_stamp(k, start + 12'(i));
      end
    end
    wait_queues_empty();
    wait_drained(start + 12'd1989, 8000.0);
    check_clean_tail(start + 12'd1989, 5);
  endtask

  //--------------------------------------------------------------------------
  // Credit flood
  //--------------------------------------------------------------------------

  localparam int FLOOD_OUTPUT = 2;
  localparam int FLOOD_LATE_LINK = 5;
  localparam int CREDIT_MAX = 255;
  localparam int FLOOD_QUIET = 300;
  localparam int FLOOD_TAIL = 200;
  localparam int FLOOD_TAIL_BEATS = 8;
  localparam int PACED_LAG = 4;
  localparam real BEAT_QUIET_NS = 400.0;

  int     flood_given = 0;
  bit     flood_stop = 1'b0;
  longint flood_end_beats = 0;

  // The model sets its own credit at the falling edge of arr_clk, so the flood writes 50 ps
  // later and wins. A credit that the model raised itself is already in array_outstanding.
  // The flood ends early when flood_stop is set, and flood_end_beats then includes the beat
  // launched on the edge of the last credit.
  task automatic flood_credits(int j, int credits);
    @(negedge arr_clk);
    #0.05;
    while (flood_given < credits && !flood_stop) begin
      if (arr_credit[j] !== 1'b1) begin
        arr_credit[j] = 1'b1;
        array_outstanding[j]++;
      end
      flood_given++;
      @(negedge arr_clk);
      #0.05;
    end
    flood_end_beats = beats_seen[j];
  endtask

  function automatic longint hits_sent();
    longint total;
    total = 0;
    for (int k = 0; k < LINKS; k++) begin
      total += predicted[k][LINK_HITS];
    end
    return total;
  endfunction

  task automatic wait_array_settled(int j);
    realtime limit;
    limit = $realtime + 1000.0;
    while (array_outstanding[j] != ARRAY_BUFFER || array_fill[j] != 0) begin
      #5;
      if ($realtime > limit) begin
        fail($sformatf("output %0d: the array model never settled at %0d credits out and an empty buffer", j, ARRAY_BUFFER));
        return;
      end
    end
  endtask

  task automatic wait_stamp_out(int j, logic [11:0] stamp, real timeout_ns = 3000.0);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (next_stamp[j] != stamp + 1) begin
      #5;
      if ($realtime > limit) begin
        fail($sformatf("output %0d stopped at stamp %0d, waiting for stamp %0d to drain", j, next_stamp[j], stamp));
        return;
      end
    end
  endtask

  // Standard stamps go out on every link one at a time, only while the output has fewer than
  // PACED_LAG of them still to drain. The output then always has slots waiting, and when it
  // stops its window holds what is left, so no copy is lost.
  task automatic count_flood_beats(int j, string what, inout logic [11:0] stamp);
    longint seen;
    longint beats;
    int credits;
    realtime last_beat;
    bit room;
    credits = 0;
    seen = beats_seen[j];
    last_beat = $realtime;
    while ($realtime - last_beat < BEAT_QUIET_NS && beats_seen[j] - flood_end_beats <= CREDIT_MAX + 8) begin
      room = stamp_distance(stamp, next_stamp[j]) < 12'(PACED_LAG);
      for (int k = 0; k < LINKS; k++) begin
        room = room && (link_queue[k].size() < 6);
      end
      if (room) begin
        for (int k = 0; k < LINKS; k++) begin
          /* verilator unroll_disable */
          push_standard_stamp(k, stamp);
        end
        stamp++;
      end
      @(posedge arr_clk);
      if (arr_credit[j] === 1'b1) begin
        credits++;
      end
      if (beats_seen[j] != seen) begin
        seen = beats_seen[j];
        last_beat = $realtime;
      end
    end

    beats = beats_seen[j] - flood_end_beats;
    note($sformatf("%s: output %0d sent %0d beats after the flood, then none for %0.0f ns with %0d stamps waiting",
                   what, j, beats, BEAT_QUIET_NS, stamp_distance(stamp, next_stamp[j])));
    if (credits != 0) begin
      fail($sformatf("%s: the array model returned %0d credits to output %0d while its beats were counted", what, credits, j));
    end
    if (stamp_distance(stamp, next_stamp[j]) == 0) begin
      fail($sformatf("%s: output %0d ran out of traffic after %0d beats, so the count proves nothing", what, j, beats));
    end
    if (beats != CREDIT_MAX) begin
      fail($sformatf("%s: output %0d sent %0d beats on the flood's credits, expected %0d", what, j, beats, CREDIT_MAX));
    end
  endtask

  // The array takes the credits that the output dropped as lost, as it does when arr_ready
  // falls, and returns one per free entry again.
  function automatic void write_off_credits(int j);
    array_outstanding[j] = 0;
  endfunction

  // The array of output 2 returns far more than 255 credits without a beat between them,
  // twice. The idle flood comes once the output has drained every stamp, so no beat can leave
  // during it. The mid-traffic flood comes while link 5 holds back its stamps and the other
  // links go on sending, so copies reach the output but no stamp can close. Link 5 then sends
  // its end-of-event words at once, and the flood ends in the burst of beats that follows.
  // After each flood the array returns no credit while paced traffic offers more slots than
  // 255 beats carry, and exactly 255 beats must leave. The array then writes the dropped
  // credits off, and every copy must still arrive.
  task automatic test_credit_flood();
    logic [11:0] start;
    logic [11:0] stamp;
    logic [11:0] first;
    longint beats_before;
    longint beats_released;
    longint hits_before;
    int j;
    j = FLOOD_OUTPUT;
    flood_given = 0;
    flood_end_beats = 0;
    power_up();
    program_standard();
    start = random_start();
    start_run(start);
    copies_expected_run = 0;
    copies_delivered_run = 0;
    hits_recorded_run = 0;
    push_join(start);
    push_standard_run(start, 10);
    wait_queues_empty();
    wait_drained(start + 9);
    stamp = start + 10;

    // idle flood
    // The output holds ARRAY_BUFFER credits when idle, so 504 more would take a counter that
    // wraps to exactly 0.
    wait_array_settled(j);
    beats_before = beats_seen[j];
    flood_given = 0;
    flood_stop = 1'b0;
    flood_credits(j, 2 * 256 - ARRAY_BUFFER);
    note($sformatf("idle flood: %0d credits to output %0d, %0d beats during them", flood_given, j, beats_seen[j] - beats_before));
    if (beats_seen[j] != beats_before) begin
      fail($sformatf("idle flood: output %0d sent a beat during the flood with nothing queued", j));
    end
    count_flood_beats(j, "idle flood", stamp);
    write_off_credits(j);
    wait_drained(stamp - 1);

    // mid-traffic flood
    // Link 5 stops after ten stamps, and the others send six more, 40 idle words apart, which
    // keeps them inside the output's window of eight stamps.
    first = stamp;
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 10; i++) begin
        /* verilator unroll_disable */
        push_standard_stamp(k, first + 12'(i));
      end
      if (k != FLOOD_LATE_LINK) begin
        for (int i = 10; i < 16; i++) begin
          /* verilator unroll_disable */
          push_standard_stamp(k, first + 12'(i));
          push_idle(k, 40);
        end
      end
    end
    wait_stamp_out(j, first + 9);
    beats_before = beats_seen[j];
    beats_released = beats_before;
    hits_before = hits_sent();
    flood_given = 0;
    flood_stop = 1'b0;
    fork
      flood_credits(j, FLOOD_QUIET + FLOOD_TAIL);
      begin
        wait (flood_given >= FLOOD_QUIET);
        note($sformatf("mid-traffic flood: %0d credits to output %0d, %0d beats during them, %0d hits sent meanwhile",
                       flood_given, j, beats_seen[j] - beats_before, hits_sent() - hits_before));
        if (beats_seen[j] != beats_before) begin
          fail($sformatf("mid-traffic flood: output %0d sent a beat before link %0d caught up", j, FLOOD_LATE_LINK));
        end
        if (hits_sent() == hits_before) begin
          fail("mid-traffic flood: no hit was sent during the flood");
        end
        // The flood stops on an edge that carries a beat, where a counter that drops a
        // credit arriving with a beat at 255 ends at 254.
        beats_released = beats_seen[j];
        for (int i = 10; i < 16; i++) begin
          /* verilator unroll_disable */
          push_eoe(FLOOD_LATE_LINK, first + 12'(i));
        end
        wait (beats_seen[j] - beats_released >= FLOOD_TAIL_BEATS || flood_given >= FLOOD_QUIET + FLOOD_TAIL);
        flood_stop = 1'b1;
      end
    join
    note($sformatf("mid-traffic flood: %0d more credits, %0d beats during them", flood_given - FLOOD_QUIET, flood_end_beats - beats_released));
    if (flood_end_beats - beats_released < FLOOD_TAIL_BEATS) begin
      fail($sformatf("mid-traffic flood: output %0d sent %0d beats before the flood ended, expected %0d",
                     j, flood_end_beats - beats_released, FLOOD_TAIL_BEATS));
    end
    stamp = first + 16;
    count_flood_beats(j, "mid-traffic flood", stamp);
    write_off_credits(j);
    wait_drained(stamp - 1);

    // ordinary traffic after the write-off
    push_standard_run(stamp, 10);
    wait_queues_empty();
    wait_drained(stamp + 9);
    check_clean_tail(stamp + 9, 10);
    check_all_counters();
    note($sformatf("%0d of %0d copies delivered", copies_delivered_run, copies_expected_run));
    if (copies_delivered_run != copies_expected_run) begin
      fail($sformatf("%0d of %0d copies were delivered", copies_delivered_run, copies_expected_run));
    end
  endtask

  //--------------------------------------------------------------------------
  // Reset faults: link FIFO reset handshake, rejoin, APB answer across a core reset
  //--------------------------------------------------------------------------

  // Entry 0 of link k sends copy A to output k alone
  task automatic program_single_route();
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      write_entry(k, 0, {make_route(8'h00), make_route(8'(1 << k))});
    end
    apb_write(REG_LINK_EN, 32'hFF);
  endtask

  function automatic void push_single_stamp(int k, logic [11:0] stamp);
    push_hit(k, stamp, 0);
    push_eoe(k, stamp);
  endfunction

  task automatic expect_link_counter(int k, int index, longint expected_value, string what);
    logic [31:0] value;
    apb_read(link_register(k, index), value);
    if (longint'(value) != expected_value) begin
      fail($sformatf("link %0d %s reads %0d %s, expected %0d", k, link_counter_name(index), value, what, expected_value));
    end
  endtask

  task automatic expect_output_counter(int j, int index, longint expected_value, string what);
    logic [31:0] value;
    apb_read(output_register(j, index), value);
    if (longint'(value) != expected_value) begin
      fail($sformatf("output %0d %s reads %0d %s, expected %0d", j, output_counter_name(index), value, what, expected_value));
    end
  endtask

  // The stamp checker's counters against what the link sent
  task automatic check_stamp_counters(int k, string what);
    for (int index = LINK_HITS; index <= LINK_DISCARDED; index++) begin
      if (index != LINK_NO_ROUTE) begin
        expect_link_counter(k, index, predicted[k][index], what);
      end
    end
  endtask

  // Stops after the driver has put its last word down, so rx_valid is 0
  task automatic stop_link_clock(int k);
    repeat (2) @(posedge lnk_clk[k]);
    link_clock_stopped[k] = 1'b1;
    @(negedge lnk_clk[k]);
  endtask

  task automatic pulse_link_reset(int k, real offset_ns, real width_ns);
    @(posedge lnk_clk[k]);
    #(offset_ns);
    lnk_rst_n[k] = 1'b0;
    #(width_ns);
    lnk_rst_n[k] = 1'b1;
  endtask

  // Short link resets, one offset after a lnk_clk edge and one width per link and round
  localparam real SHORT_OFFSETS [7] = '{0.1, 0.6, 1.1, 1.6, 2.1, 2.6, 3.0};
  localparam real SHORT_WIDTHS [4] = '{0.2, 0.5, 1.0, 1.5};

  function automatic real short_offset(int round, int k);
    return SHORT_OFFSETS[(8 * round + k) % 7];
  endfunction

  function automatic real short_width(int round, int k);
    return SHORT_WIDTHS[((8 * round + k) / 7) % 4];
  endfunction

  // Every link's pulse starts at its own next lnk_clk edge. A task forked in a loop here got the
  // last link in every copy in Verilator, so each link has a process of its own.
  event link_resets_start;
  real  link_reset_offset [LINKS];
  real  link_reset_width [LINKS];

  for (genvar g = 0; g < LINKS; g++) begin : gen_link_reset
    always @(link_resets_start) begin
      pulse_link_reset(g, link_reset_offset[g], link_reset_width[g]);
    end
  end

  task automatic pulse_short_link_resets(int round);
    for (int k = 0; k < LINKS; k++) begin
      link_reset_offset[k] = short_offset(round, k);
      link_reset_width[k] = short_width(round, k);
    end
    -> link_resets_start;
    #10;
  endtask

  function automatic void push_discarded_words(int k, int words);
    for (int i = 0; i < words; i++) begin
      push_word(k, eoe_word(12'(i)), 1'b0, CLASS_DISCARDED);
    end
  endfunction

  // A failed count is taken as the new base, so that each reset is judged on its own
  task automatic check_discarded(int k, string what);
    logic [31:0] value;
    apb_read(link_register(k, LINK_DISCARDED), value);
    if (longint'(value) != predicted[k][LINK_DISCARDED]) begin
      fail($sformatf("link %0d DISCARDED reads %0d %s, expected %0d", k, value, what, predicted[k][LINK_DISCARDED]));
      predicted[k][LINK_DISCARDED] = longint'(value);
    end
  endtask

  localparam int DEAD_LINK = 5;
  localparam int STOPPED_LINK = 2;
  localparam int RUN_STOPPED_LINK = 6;
  localparam real CORE_PULSE_WIDTHS [3] = '{0.2, 1.0, 2.0};

  // Short link and core resets at many phases, and resets while a link clock is stopped
  task automatic test_link_faults();
    logic [11:0] start;
    power_up();
    program_single_route();

    // short link resets while stopped, after a few words on every link
    for (int round = 0; round < 2; round++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < LINKS; k++) begin
        /* verilator unroll_disable */
        push_discarded_words(k, 3 + k);
      end
      wait_queues_empty();
      #50;
      pulse_short_link_resets(round);
      #150;
      for (int k = 0; k < LINKS; k++) begin
        /* verilator unroll_disable */
        check_discarded(k, $sformatf("after a %0.1f ns link reset %0.1f ns after a lnk_clk edge, with no word sent",
                                     short_width(round, k), short_offset(round, k)));
      end
    end

    // short link resets in a run, after two words discarded before the join
    // Every link then rejoins at the end-of-event word of 3, which closes stamp 3 with the
    // join's horizon. The words follow 30 ns after the pulses, which is past the sixth lnk_clk
    // edge, where the write side takes words again.
    start_run(12'd3);
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      push_word(k, eoe_word(12'd1), 1'b0, CLASS_DISCARDED);
      push_word(k, eoe_word(12'd2), 1'b0, CLASS_DISCARDED);
    end
    wait_queues_empty();
    #50;
    pulse_short_link_resets(2);
    #30;
    require_flag_all(12'd3);
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      push_eoe(k, 12'd3);
      for (int s = 4; s <= 6; s++) begin
        /* verilator unroll_disable */
        for (int h = 0; h < 3; h++) begin
          /* verilator unroll_disable */
          push_hit(k, 12'(s), 0);
        end
        if (s < 6) begin
          push_eoe(k, 12'(s));
        end
      end
    end
    wait_queues_empty();
    wait_drained(12'd5);
    #100;
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      check_stamp_counters(k, $sformatf("after a %0.1f ns link reset %0.1f ns after a lnk_clk edge in a run",
                                          short_width(2, k), short_offset(2, k)));
    end
    stop_run();

    // short core resets, after a few words on every link
    for (int round = 0; round < 3; round++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < LINKS; k++) begin
        /* verilator unroll_disable */
        push_discarded_words(k, 2 + round);
      end
      wait_queues_empty();
      #50;
      @(posedge lnk_clk[round]);
      #(0.3 * round);
      pulse_core_reset(CORE_PULSE_WIDTHS[round]);
      wait_register_access();
      for (int k = 0; k < LINKS; k++) begin
        /* verilator unroll_disable */
        check_discarded(k, $sformatf("after a %0.1f ns core reset", CORE_PULSE_WIDTHS[round]));
      end
    end

    // dead lane: lnk_clk5 stays stopped through every reset, so link 5 stays in reset
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      push_discarded_words(k, 5);
    end
    wait_queues_empty();
    stop_link_clock(DEAD_LINK);
    power_down();
    power_up();
    #200;
    check_discarded(DEAD_LINK, "with its clock stopped through every reset");
    apb_write(REG_LINK_EN, 32'hFF);
    apb_write(REG_START_STAMP, 32'h010);
    apb_write(REG_CTRL, 32'h1);
    #200;
    check_stamp_counters(DEAD_LINK, "in a run with its clock stopped through every reset");
    apb_write(REG_CTRL, 32'h0);

    // lnk_clk2 stops after 31 words, then a core reset, then the clock comes back
    push_discarded_words(STOPPED_LINK, 31);
    wait_queues_empty();
    stop_link_clock(STOPPED_LINK);
    pulse_core_reset(20.0);
    wait_register_access();
    #100;
    check_discarded(STOPPED_LINK, "after a core reset with its clock stopped");
    link_clock_stopped[STOPPED_LINK] = 1'b0;
    link_clock_stopped[DEAD_LINK] = 1'b0;
    #200;
    check_discarded(STOPPED_LINK, "once its clock came back after a core reset");
    check_discarded(DEAD_LINK, "once its clock came back after every reset");
    push_discarded_words(STOPPED_LINK, 3);
    push_discarded_words(DEAD_LINK, 3);
    wait_queues_empty();
    #50;
    check_discarded(STOPPED_LINK, "for three words after its clock came back");
    check_discarded(DEAD_LINK, "for three words after its clock came back");

    // in a run, lnk_clk6 stops with its FIFO empty, then a 50 ns link reset, then the clock
    // comes back and the link rejoins at its first new end-of-event word
    program_single_route();
    start = random_start();
    start_run(start);
    push_join(start);
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 10; i++) begin
        /* verilator unroll_disable */
        push_single_stamp(k, start + 12'(i));
      end
    end
    wait_queues_empty();
    wait_drained(start + 9);
    stop_link_clock(RUN_STOPPED_LINK);
    lnk_rst_n[RUN_STOPPED_LINK] = 1'b0;
    #50;
    lnk_rst_n[RUN_STOPPED_LINK] = 1'b1;
    #300;
    check_stamp_counters(RUN_STOPPED_LINK, "after a link reset in a run with its clock stopped, with no word sent");
    link_clock_stopped[RUN_STOPPED_LINK] = 1'b0;
    #100;
    require_flag_all(start + 10);
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      if (k == RUN_STOPPED_LINK) begin
        push_hit(k, start + 10, 0, 1'b0);
        push_eoe(k, start + 10);
      end else begin
        push_single_stamp(k, start + 10);
      end
      for (int i = 11; i < 16; i++) begin
        /* verilator unroll_disable */
        push_single_stamp(k, start + 12'(i));
      end
    end
    wait_queues_empty();
    wait_drained(start + 15);
    check_stamp_counters(RUN_STOPPED_LINK, "after its rejoin");
    stop_run();
  endtask

  localparam int REJOIN_LINK = 3;
  localparam int LEADING_LINK = 4;

  // A link rejoins after its reset at an end-of-event word older than its last one
  task automatic test_rejoin_faults();
    logic [11:0] start;
    power_up();
    program_single_route();

    // link 3 rejoins at a repeat of the end-of-event word of S + 4, after S + 5
    // Its hit of S + 5 that follows is newer than the join and is accepted, and output 3 drops
    // the copy as late.
    start = random_start();
    start_run(start);
    push_join(start);
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 6; i++) begin
        /* verilator unroll_disable */
        push_single_stamp(k, start + 12'(i));
      end
    end
    wait_queues_empty();
    wait_drained(start + 5);
    lnk_rst_n[REJOIN_LINK] = 1'b0;
    #20;
    lnk_rst_n[REJOIN_LINK] = 1'b1;
    #100;
    push_word(REJOIN_LINK, eoe_word(start + 4), 1'b0, CLASS_EOE);
    push_word(REJOIN_LINK, hit_word(REJOIN_LINK, start + 5, 0), 1'b0, CLASS_HIT);
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      for (int i = 6; i < 12; i++) begin
        /* verilator unroll_disable */
        push_single_stamp(k, start + 12'(i));
      end
    end
    wait_queues_empty();
    wait_drained(start + 11);
    apb_check(REG_STATUS, 32'h100, 32'h1FF);
    check_stamp_counters(REJOIN_LINK, "after a rejoin at an older end-of-event word");
    expect_output_counter(REJOIN_LINK, OUT_COPIES, delivered_copies[REJOIN_LINK], "after the rejoin of its link");
    expect_output_counter(REJOIN_LINK, OUT_LATE, 1, "after its link's hit of a closed stamp");
    expect_output_counter(REJOIN_LINK, OUT_CLOSED, 0, "after the rejoin of its link");
    stop_run();

    // link 4 runs two stamps ahead, to S + 7, and rejoins at a repeat of S + 6
    // The join's horizon flags S + 6, and the copies that link 4 sent before its reset arrive.
    start = start + 20;
    start_run(start);
    push_join(start);
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < ((k == LEADING_LINK) ? 8 : 6); i++) begin
        /* verilator unroll_disable */
        push_single_stamp(k, start + 12'(i));
      end
    end
    wait_queues_empty();
    wait_drained(start + 5);
    #100;
    lnk_rst_n[LEADING_LINK] = 1'b0;
    #20;
    lnk_rst_n[LEADING_LINK] = 1'b1;
    #100;
    require_flag_all(start + 6);
    push_word(LEADING_LINK, eoe_word(start + 6), 1'b0, CLASS_EOE);
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      for (int i = (k == LEADING_LINK) ? 8 : 6; i < 12; i++) begin
        /* verilator unroll_disable */
        push_single_stamp(k, start + 12'(i));
      end
    end
    wait_queues_empty();
    wait_drained(start + 11);
    apb_check(REG_STATUS, 32'h100, 32'h1FF);
    check_stamp_counters(LEADING_LINK, "after a rejoin two stamps behind its last");
    check_output_counters(LEADING_LINK);
  endtask

  // A read of ID whose setup phase is on a pclk edge, cut by a core reset a set time later
  localparam real CUT_FIRST_NS = 20.0;
  localparam real CUT_STEP_NS = 1.5;
  localparam int CUT_STEPS = 47;
  localparam real CUT_HOLD_NS = 20.0;

  task automatic test_apb_reset_faults();
    logic [31:0] value;
    bit error;
    real delay;
    int errors;
    int answers;
    power_up();
    errors = 0;
    answers = 0;
    for (int step = 0; step < CUT_STEPS; step++) begin
      /* verilator unroll_disable */
      delay = CUT_FIRST_NS + CUT_STEP_NS * real'(step);
      @(posedge pclk);
      fork
        apb_access(1'b0, REG_ID, 32'h0, value, error);
        begin
          #(10.0 + delay);
          rst_n = 1'b0;
          #(CUT_HOLD_NS);
          rst_n = 1'b1;
        end
      join
      if (error) begin
        errors++;
      end else begin
        answers++;
      end
      if (error && value != 32'h0) begin
        fail($sformatf("read of ID cut by a core reset %0.1f ns after its setup phase: PSLVERR with PRDATA 0x%08h", delay, value));
      end
      if (!error && value != ID_VALUE) begin
        fail($sformatf("read of ID cut by a core reset %0.1f ns after its setup phase: PRDATA 0x%08h without PSLVERR", delay, value));
      end
      wait_register_access();
    end
    note($sformatf("%0d reads of ID with a core reset %0.1f to %0.1f ns after the setup phase: %0d ended with PSLVERR, %0d with the answer",
                   CUT_STEPS, CUT_FIRST_NS, CUT_FIRST_NS + CUT_STEP_NS * real'(CUT_STEPS - 1), errors, answers));
  endtask

  //--------------------------------------------------------------------------
  // Link resets under traffic, and counter carries into the third byte
  //--------------------------------------------------------------------------

  // Words that each link had sent when its reset last rose
  longint sent_at_release [LINKS];

  for (genvar g = 0; g < LINKS; g++) begin : gen_release_count
    always @(posedge lnk_rst_n[g]) begin
      sent_at_release[g] = words_sent[g];
    end
  end

  localparam int TRAFFIC_ROUNDS = 7;
  localparam int TRAFFIC_WORDS = 48;
  localparam int TRAFFIC_LOST_MAX = 10;

  // Short link resets with RUN at 0 while every link sends a word on each lnk_clk edge, so
  // that words arrive on the edges where the write side leaves reset. DISCARDED counts each
  // word taken. Up to three words in flight at the pulse and seven more until the write side
  // is released may be lost, and a read side that runs a lap of the FIFO counts dozens more
  // words than were sent.
  task automatic test_reset_traffic();
    longint counted [LINKS];
    longint sent_before [LINKS];
    longint value;
    longint taken;
    longint sent;
    string what;
    power_up();
    for (int k = 0; k < LINKS; k++) begin
      counted[k] = 0;
    end

    for (int round = 0; round < TRAFFIC_ROUNDS; round++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < LINKS; k++) begin
        /* verilator unroll_disable */
        sent_before[k] = words_sent[k];
        push_discarded_words(k, TRAFFIC_WORDS);
      end
      #40;
      pulse_short_link_resets(round);
      wait_queues_empty();
      #100;

      for (int k = 0; k < LINKS; k++) begin
        /* verilator unroll_disable */
        read_counter(link_register(k, LINK_DISCARDED), value);
        taken = value - counted[k];
        counted[k] = value;
        sent = words_sent[k] - sent_before[k];
        what = $sformatf("a %0.1f ns link reset %0.1f ns after a lnk_clk edge, with %0d words sent and %0d of them after the release",
                         short_width(round, k), short_offset(round, k), sent, words_sent[k] - sent_at_release[k]);
        if (verbose) begin
          note($sformatf("link %0d: %0d words taken over %s", k, taken, what));
        end
        if (taken > sent) begin
          fail($sformatf("link %0d DISCARDED rose by %0d over %s", k, taken, what));
        end else if (taken < sent - TRAFFIC_LOST_MAX) begin
          fail($sformatf("link %0d DISCARDED rose by only %0d over %s", k, taken, what));
        end
      end
    end
  endtask

  localparam int CARRY_WORDS = 65536;
  localparam int CARRY_REFILL = 64;
  localparam logic [7:0] CARRY_ENABLED = 8'hA5;

  // Links 0, 2, 5 and 7 send a little over 65,536 malformed words in one stamp, and links
  // 1, 3, 4 and 6, disabled, as many discarded words, a different number on each link. This
  // carries MALFORMED and DISCARDED of both lanes of a partition into their third byte. At
  // one word per lnk_clk cycle it takes 210 us, and the watchdog is extended for it. The
  // tasks below then carry every other link counter of every link past 255, and LATE,
  // CLOSED and FULL of every output, in about 20 us more.
  task automatic test_counter_carry();
    logic [11:0] start;
    logic [11:0] last;
    int remaining [LINKS];
    bit more;
    bit enabled;
    power_up();
    program_standard();
    apb_write(REG_LINK_EN, 32'(CARRY_ENABLED));
    start = random_start();
    start_run(start);
    push_join(start);
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      push_eoe(k, start, CARRY_ENABLED[k]);
      remaining[k] = CARRY_WORDS + 1 + 3 * k;
    end

    do begin
      more = 1'b0;
      for (int k = 0; k < LINKS; k++) begin
        /* verilator unroll_disable */
        enabled = CARRY_ENABLED[k];
        while (remaining[k] > 0 && link_queue[k].size() < CARRY_REFILL) begin
          /* verilator unroll_disable */
          push_word(k, {remaining[k][0] ? 2'b11 : 2'b00, start + 12'd1, 50'($urandom)}, 1'b0,
                    enabled ? CLASS_MALFORMED : CLASS_DISCARDED);
          remaining[k]--;
        end
        more = more || (remaining[k] > 0);
      end
      #100;
    end while (more);

    // the malformed words raise each enabled link's horizon to the next stamp
    require_flag_all(start + 1);
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      push_eoe(k, start + 1, CARRY_ENABLED[k]);
    end
    wait_queues_empty();
    wait_drained(start + 1);
    check_all_counters();

    stop_run();
    carry_stamp_checker(last);
    carry_late_and_closed(last);
    carry_overflow(last);
  endtask

  localparam int CARRY_STAMPS = 260;
  localparam int CARRY_NO_ROUTE_BIN = 5;
  localparam int CARRY_BROADCAST_BIN = 6;
  localparam int CARRY_AHEAD = 40;
  localparam int CARRY_REJOIN_LINK = 0;
  localparam int CARRY_REJOIN_HITS = 130;
  localparam int CARRY_FLOOD_HITS = 420;
  localparam int CARRY_FLOOD_IDLE = 200;

  // Every link sends 260 words of each kind its stamp checker counts, with 260 discarded before
  // the run. The malformed word in each stamp raises the horizon, so every stamp is flagged.
  task automatic carry_stamp_checker(output logic [11:0] last);
    logic [11:0] start;
    logic [11:0] stamp;
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      push_discarded_words(k, CARRY_STAMPS);
    end
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      write_entry(k, CARRY_NO_ROUTE_BIN, {make_route(8'h00), make_route(8'h00)});
      write_entry(k, CARRY_BROADCAST_BIN, {make_route(8'hFF), make_route(8'hFF)});
    end
    apb_write(REG_LINK_EN, 32'hFF);
    wait_queues_empty();

    start = random_start();
    start_run(start);
    push_join(start);
    for (int i = 0; i < CARRY_STAMPS; i++) begin
      /* verilator unroll_disable */
      stamp = start + 12'(i);
      for (int k = 0; k < LINKS; k++) begin
        /* verilator unroll_disable */
        push_hit(k, stamp, CARRY_NO_ROUTE_BIN);
        push_word(k, {i[0] ? 2'b11 : 2'b00, stamp, 50'($urandom)}, 1'b0, CLASS_MALFORMED);
        push_eoe(k, stamp);
        push_word(k, i[0] ? eoe_word(stamp) : hit_word(k, stamp, CARRY_NO_ROUTE_BIN), 1'b0, CLASS_STAMP_ERROR);
      end
      require_flag_all(stamp);
    end
    last = start + 12'(CARRY_STAMPS - 1);
    wait_queues_empty();
    wait_drained(last);
  endtask

  // The array returns no credits, so the outputs stop a few stamps past last while the
  // watermark moves 40 stamps on. A reset then lets one link rejoin behind them and send hits
  // to every output for a stamp already drained (late) and for one in the held window (closed).
  // D stops four stamps past the next one the array expects, whose end-of-event slots wait in
  // the drain's queue. The closed stamp is put six past it, which allows D two stamps more.
  task automatic carry_late_and_closed(inout logic [11:0] last);
    logic [11:0] nearest;
    logic [11:0] furthest;
    logic [11:0] closed;
    for (int j = 0; j < OUTPUTS; j++) begin
      array_hold[j] = 1'b1;
    end
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      for (int i = 1; i <= CARRY_AHEAD; i++) begin
        /* verilator unroll_disable */
        push_eoe(k, last + 12'(i));
      end
    end
    wait_queues_empty();
    #200;

    nearest = next_stamp[0];
    furthest = next_stamp[0];
    for (int j = 1; j < OUTPUTS; j++) begin
      if (stamp_newer(nearest, next_stamp[j])) begin
        nearest = next_stamp[j];
      end
      if (stamp_newer(next_stamp[j], furthest)) begin
        furthest = next_stamp[j];
      end
    end
    closed = furthest + 6;
    if (!stamp_newer(nearest, last + 2) || stamp_newer(closed, nearest + 8)) begin
      fail($sformatf("outputs held at stamps %0d to %0d after stamp %0d leave no room for late and closed copies", nearest, furthest, last));
    end

    lnk_rst_n[CARRY_REJOIN_LINK] = 1'b0;
    #20;
    lnk_rst_n[CARRY_REJOIN_LINK] = 1'b1;
    #100;
    push_word(CARRY_REJOIN_LINK, eoe_word(last + 1), 1'b0, CLASS_EOE);
    for (int h = 0; h < CARRY_REJOIN_HITS; h++) begin
      /* verilator unroll_disable */
      push_word(CARRY_REJOIN_LINK, hit_word(CARRY_REJOIN_LINK, last + 2, CARRY_BROADCAST_BIN), 1'b0, CLASS_HIT);
      push_word(CARRY_REJOIN_LINK, hit_word(CARRY_REJOIN_LINK, closed, CARRY_BROADCAST_BIN), 1'b0, CLASS_HIT);
    end
    for (int j = 0; j < OUTPUTS; j++) begin
      late_predicted[j] += 2 * CARRY_REJOIN_HITS;
      closed_predicted[j] += 2 * CARRY_REJOIN_HITS;
    end
    wait_queues_empty();
    #100;

    for (int j = 0; j < OUTPUTS; j++) begin
      array_hold[j] = 1'b0;
    end
    last = last + 12'(CARRY_AHEAD + 1);
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      push_eoe(k, last);
    end
    wait_queues_empty();
    wait_drained(last);
  endtask

  // Every link floods one stamp with hits to every output, about four times what an output
  // can write, so every FIFO drops words. The bench cannot tell which words, so the hits that
  // are missing from a link's HITS are moved to its OVERFLOW, and their copies are taken off
  // every output's FULL.
  task automatic carry_overflow(inout logic [11:0] last);
    longint hits;
    longint lost;
    longint lost_total;
    last = last + 1;
    for (int k = 0; k < LINKS; k++) begin
      /* verilator unroll_disable */
      for (int h = 0; h < CARRY_FLOOD_HITS; h++) begin
        /* verilator unroll_disable */
        push_hit(k, last, CARRY_BROADCAST_BIN);
      end
      push_idle(k, CARRY_FLOOD_IDLE);
      push_eoe(k, last);
    end
    wait_queues_empty();
    wait_drained(last);

    lost_total = 0;
    for (int k = 0; k < LINKS; k++) begin
      read_counter(link_register(k, LINK_HITS), hits);
      lost = predicted[k][LINK_HITS] - hits;
      if (lost < 256) begin
        fail($sformatf("link %0d dropped %0d of %0d hits at its full FIFO, too few to carry OVERFLOW", k, lost, CARRY_FLOOD_HITS));
      end
      predicted[k][LINK_HITS] = hits;
      predicted[k][LINK_OVERFLOW] += lost;
      lost_total += lost;
    end
    for (int j = 0; j < OUTPUTS; j++) begin
      full_predicted[j] -= 2 * lost_total;
    end
    check_all_counters();
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  initial begin : main
    for (int k = 0; k < LINKS; k++) begin
      lnk_clk[k] = 1'b0;
      lnk_rst_n[k] = 1'b0;
      rx_valid[k] = 1'b0;
      rx_data[k] = 64'h0;
      early_watch[k] = 1'b0;
      link_clock_stopped[k] = 1'b0;
    end
    for (int j = 0; j < OUTPUTS; j++) begin
      arr_credit[j] = 1'b0;
    end
    // The design's assertions hold only once its resets have acted, and a
    // netlist may start from any state.
    $assertoff(0, dut);
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    start_clocks();

    // counter carry test, 230 us on its own
    if (test_name == "counter_carry" || $test$plusargs("counter_carry")) begin
      watchdog_ns += 250000.0;
    end
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    note($sformatf("run %s", test_name));

    // A fork per run gives each its own coroutine in Verilator, instead of one C++ function of every run
    case (test_name)
      "workload": fork test_workload(); join
      "resets": fork test_resets(); join
      "runstart": fork test_runstart(); join
      "credits": fork test_credits(); join
      "overflow": fork test_overflow(); join
      "silent": fork test_silent(); join
      "skew": fork test_skew(); join
      "bursts": fork test_bursts(); join
      "phase": fork test_phase(); join
      "tables": fork test_tables(); join
      "random": fork test_random(); join
      "wrap": fork test_wrap(); join
      "credit_flood": fork test_credit_flood(); join
      "link_faults": fork test_link_faults(); join
      "rejoin_faults": fork test_rejoin_faults(); join
      "apb_reset_faults": fork test_apb_reset_faults(); join
      "reset_traffic": fork test_reset_traffic(); join
      "counter_carry": fork test_counter_carry(); join
      default: fail($sformatf("no run named %s", test_name));
    endcase

    // The bench is held to twelve runs, so the credit flood also follows
    // another run's test when +credit_flood is given.
    if ($test$plusargs("credit_flood") && test_name != "credit_flood") begin
      power_down();
      fork test_credit_flood(); join
    end

    // The reset-fault tests ride on other runs the same way
    if ($test$plusargs("link_faults") && test_name != "link_faults") begin
      power_down();
      fork test_link_faults(); join
    end
    if ($test$plusargs("rejoin_faults") && test_name != "rejoin_faults") begin
      power_down();
      fork test_rejoin_faults(); join
    end
    if ($test$plusargs("apb_reset_faults") && test_name != "apb_reset_faults") begin
      power_down();
      fork test_apb_reset_faults(); join
    end
    if ($test$plusargs("reset_traffic") && test_name != "reset_traffic") begin
      power_down();
      fork test_reset_traffic(); join
    end
    if ($test$plusargs("counter_carry") && test_name != "counter_carry") begin
      power_down();
      fork test_counter_carry(); join
    end

    print_figure("cycles", $sformatf("%0d", fast_cycles));
    note($sformatf("%s ended with %0d errors", test_name, error_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

// Clock generator and core reset release.
// All three core clocks come from the ungated clk_fast root through matched
// clock gates. A 2-bit phase counter on the root enables the clk_div2 gate on
// even phases and the clk_div4 gate on phase 0. The counter is held at 0 during
// the core reset and while scan_en is 1, so after either ends clk_div2 and
// clk_div4 rise together on the first root edge.
module sfh_clkgen (
  input  logic clk_fast,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_fast_gated,
  output logic clk_div2,
  output logic clk_div4,
  output logic core_rst_n
);

  logic       reset_sync_n;
  logic       core_reset_q;
  logic [1:0] phase_q;
  logic       fast_enable_q;
  logic       shift_enable;

  // core reset release
  sfh_reset_sync u_reset_sync (
    .clk(clk_fast),
    .rst_in_n(rst_n),
    .rst_out_n(reset_sync_n)
  );

  // This register also holds the phase counter, so it releases on an edge
  // after which the phase is still 0.
  always_ff @(posedge clk_fast) begin
    core_reset_q <= reset_sync_n;
  end

  assign core_rst_n = core_reset_q;

  // While the counter is held, clk_div2 and clk_div4 pulse on every root edge.
  // Every register on them is then in reset or shifting, and arr_clk runs at
  // the clk_fast rate with arr_ready low.
  always_ff @(posedge clk_fast) begin
    if (!core_reset_q || scan_en) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // The clk_fast gate gets its enable from a register rather than a tie, because
  // the timer passes no rising edge through a gate whose enable is constant. It
  // is loaded with 1 on every edge, in reset too, so it needs no reset branch.
  always_ff @(posedge clk_fast) begin
    fast_enable_q <= 1'b1;
  end

  // Test enable opens the gates only while shifting. In capture the phase
  // counter drives them as in functional mode.
  assign shift_enable = test_mode & scan_en;

  // matched gates
  sfh_clock_gate u_gate_fast (
    .clk(clk_fast),
    .enable(fast_enable_q),
    .test_enable(shift_enable),
    .gclk(clk_fast_gated)
  );

  sfh_clock_gate u_gate_div2 (
    .clk(clk_fast),
    .enable(!phase_q[0]),
    .test_enable(shift_enable),
    .gclk(clk_div2)
  );

  sfh_clock_gate u_gate_div4 (
    .clk(clk_fast),
    .enable(phase_q == 2'd0),
    .test_enable(shift_enable),
    .gclk(clk_div4)
  );

endmodule

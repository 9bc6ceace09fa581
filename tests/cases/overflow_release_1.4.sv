// Release 1.4's OVERFLOW module, kept as a bad input for the self-test of scripts/unit_fourstate.py
// OVERFLOW counter in the link clock, with a Gray-coded copy for clk_div4
module sfh_ingress_overflow (
  input  logic        lnk_clk,
  input  logic        lnk_rst_n,
  input  logic        overflow,

  input  logic        clk_div4,
  input  logic        rst_div4_n,
  input  logic        clear,
  output logic [31:0] value
);

  // clear crosses as a toggle
  logic clear_toggle;
  logic clear_toggle_sync;
  logic clear_toggle_seen;
  logic clear_lnk;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      clear_toggle <= 1'b0;
    end else if (clear) begin
      clear_toggle <= !clear_toggle;
    end
  end

  sfh_sync u_clear_sync (
    .clk (lnk_clk),
    .d   (clear_toggle),
    .q   (clear_toggle_sync)
  );

  always_ff @(posedge lnk_clk) begin
    if (!lnk_rst_n) begin
      clear_toggle_seen <= 1'b0;
    end else begin
      clear_toggle_seen <= clear_toggle_sync;
    end
  end

  assign clear_lnk = clear_toggle_sync != clear_toggle_seen;

  // count and Gray copy
  logic [31:0] count;
  logic [31:0] count_gray;
  logic [31:0] count_gray_sync;

  sfh_counter #(.WIDTH(32)) u_count (
    .clk      (lnk_clk),
    .rst_n    (lnk_rst_n),
    .clear    (clear_lnk),
    .event_in (overflow),
    .value    (count)
  );

  // The copy steps towards the count's Gray code one bit an edge, the highest
  // differing bit first, so it never changes in more than one bit, also when
  // a clear or a reset drops the count. Counting up it follows at once; after
  // a clear it walks down to the new count within 32 edges, and a read in
  // that time gets a value between the new count and the old. It has no
  // reset for the same reason.
  logic [31:0] count_target;
  logic [31:0] count_differ;
  logic [31:0] count_step;

  assign count_target = count ^ (count >> 1);
  assign count_differ = count_target ^ count_gray;

  always_comb begin
    count_step = '0;
    for (int i = 31; i >= 0; i--) begin
      if (count_differ[i] && count_step == '0) begin
        count_step[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge lnk_clk) begin
    count_gray <= count_gray ^ count_step;
  end

  sfh_sync #(.WIDTH(32)) u_count_sync (
    .clk (clk_div4),
    .d   (count_gray),
    .q   (count_gray_sync)
  );

  for (genvar i = 0; i < 32; i++) begin : g_binary
    assign value[i] = ^count_gray_sync[31:i];
  end

endmodule

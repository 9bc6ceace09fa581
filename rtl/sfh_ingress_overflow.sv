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

  always_ff @(posedge lnk_clk) begin
    if (!lnk_rst_n) begin
      count_gray <= '0;
    end else begin
      count_gray <= count ^ (count >> 1);
    end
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

// OVERFLOW counter of one link. The link clock keeps only a three-bit Gray
// count of overflowed words, and clk_div4 adds the steps it sees to the
// 32-bit count, which it clears and resets itself. After the core reset the
// link side clears the Gray count one bit an edge and then raises link_ready,
// and clk_div4 counts only once it has seen link_ready low and then high.
module sfh_ingress_overflow (
  input  logic        lnk_clk,
  input  logic        lnk_rst_n,
  input  logic        overflow,

  input  logic        clk_div4,
  input  logic        rst_div4_n,
  input  logic        clear,
  output logic [31:0] value
);

  // reset sequence on the link side
  logic [2:0] settle;
  logic       link_ready;

  always_ff @(posedge lnk_clk) begin
    if (!lnk_rst_n) begin
      settle <= '0;
      link_ready <= 1'b0;
    end else begin
      settle <= {settle[1:0], 1'b1};
      link_ready <= settle[2];
    end
  end

  // Gray count of overflowed words
  logic [2:0] count_gray;
  logic [2:0] count_binary;
  logic [2:0] next_binary;

  assign count_binary = {count_gray[2], ^count_gray[2:1], ^count_gray[2:0]};
  assign next_binary = count_binary + 3'd1;

  // The reset clears the bits one an edge, highest first, so the copy never
  // changes in more than one bit, not even from an unknown power-up state.
  always_ff @(posedge lnk_clk) begin
    if (!settle[0]) begin
      count_gray[2] <= 1'b0;
    end else if (!settle[1]) begin
      count_gray[1] <= 1'b0;
    end else if (!settle[2]) begin
      count_gray[0] <= 1'b0;
    end else if (overflow) begin
      count_gray <= next_binary ^ (next_binary >> 1);
    end
  end

  // crossing into clk_div4
  logic [2:0] gray_sync;
  logic       ready_sync;

  sfh_sync #(.WIDTH(3)) u_count_sync (
    .clk (clk_div4),
    .d   (count_gray),
    .q   (gray_sync)
  );

  sfh_sync u_ready_sync (
    .clk (clk_div4),
    .d   (link_ready),
    .q   (ready_sync)
  );

  // count on clk_div4
  logic [2:0]  seen_binary;
  logic [2:0]  last_binary;
  logic [2:0]  step;
  logic [32:0] sum;
  logic        armed;
  logic        counting;

  assign seen_binary = {gray_sync[2], ^gray_sync[2:1], ^gray_sync[2:0]};
  assign step = seen_binary - last_binary;
  assign sum = {1'b0, value} + {30'd0, step};

  // The link side may still hold its old state when this side leaves reset,
  // or a stopped link clock may hold it for long, so the count waits for
  // link_ready to fall and rise again. The Gray count is 0 from then on.
  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      armed <= 1'b0;
      counting <= 1'b0;
      last_binary <= '0;
      value <= '0;
    end else begin
      armed <= armed || !ready_sync;
      counting <= armed && ready_sync;
      if (counting) begin
        last_binary <= seen_binary;
      end
      if (clear) begin
        value <= '0;
      end else if (counting) begin
        value <= sum[32] ? '1 : sum[31:0];
      end
    end
  end

endmodule

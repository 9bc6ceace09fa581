// Last ingress stage: one flit per clk_fast cycle from the pair buffer head
module sfh_last_stage #(
  parameter int CREDITS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        available,
  input  logic [97:0] head_entry,
  output logic        pop,

  output logic        out_valid,
  output logic        out_kind,
  output logic [7:0]  out_mask,
  output logic [63:0] out_data,
  input  logic        credit_return
);

  logic        head_kind;
  logic        head_second;
  logic [63:0] head_data;
  logic [7:0]  head_mask;
  logic [15:0] second_cells;
  logic [7:0]  second_mask;

  assign {head_kind, head_second, head_data, head_mask, second_cells, second_mask} = head_entry;

  logic [1:0] credits;
  logic       on_second;
  logic       send;

  assign send = available && (credits != 2'd0);
  assign pop = send && (on_second || !head_second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'(CREDITS);
      on_second <= 1'b0;
    end else begin
      credits <= credits - 2'(send) + 2'(credit_return);
      if (send) begin
        on_second <= head_second && !on_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_kind <= 1'b0;
      out_mask <= '0;
      out_data <= '0;
    end else begin
      out_valid <= send;
      out_kind <= head_kind;
      out_mask <= on_second ? second_mask : head_mask;
      out_data <= {head_data[63:16], on_second ? second_cells : head_data[15:0]};
    end
  end

endmodule

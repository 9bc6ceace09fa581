// Saturating event counter, cleared while clear is 1
module sfh_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             event_in,
  output logic [WIDTH-1:0] value
);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      value <= '0;
    end else if (event_in && !(&value)) begin
      value <= value + 1'b1;
    end
  end

endmodule

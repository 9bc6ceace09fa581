// Saturating event counter, cleared while clear is 1 (WIDTH a multiple of 8)
module sfh_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             event_in,
  output logic [WIDTH-1:0] value
);

  // The count is kept in bytes, each with a registered all-ones flag, so a
  // carry never ripples through more than one byte at clk_fast.
  localparam int BYTES = WIDTH / 8;

  logic [WIDTH-1:0] count;
  logic [BYTES-1:0] byte_full;
  logic [BYTES-1:0] carry;
  logic saturated;

  assign saturated = &byte_full;
  assign carry[0] = event_in && !saturated;

  for (genvar i = 0; i < BYTES; i++) begin : g_byte
    logic [7:0] current;
    logic [7:0] next;

    assign current = count[8*i +: 8];
    if (i < BYTES - 1) begin : g_carry
      assign carry[i+1] = carry[i] && byte_full[i];
    end
    assign next = current + {7'd0, carry[i]};

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        count[8*i +: 8] <= '0;
        byte_full[i] <= 1'b0;
      end else begin
        count[8*i +: 8] <= next;
        byte_full[i] <= (next == 8'hFF);
      end
    end
  end

  assign value = count;

endmodule

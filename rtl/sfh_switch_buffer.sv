// Switch input buffer with bypass and credit return
//
// We keep up to DEPTH flits as a shift register, so the head always sits in
// entry 0 and needs no read pointer. When the buffer is empty the incoming
// flit is the head and can leave in the cycle it arrives. Every entry keeps
// its two destination bits, which the switch clears as outputs are served.
module sfh_switch_buffer #(
  parameter int MASK_W = 8,
  parameter int DEPTH = 2
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic              in_kind,
  input  logic [MASK_W-1:0] in_mask,
  input  logic [63:0]       in_data,
  output logic              in_credit,

  output logic              head_valid,
  output logic              head_kind,
  output logic [MASK_W-1:0] head_mask,
  output logic [63:0]       head_data,
  output logic [1:0]        head_want,

  input  logic              retire,
  input  logic [1:0]        served
);

  localparam int HALF = MASK_W / 2;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]             entry_kind;
  logic [DEPTH-1:0][MASK_W-1:0] entry_mask;
  logic [DEPTH-1:0][63:0]       entry_data;
  logic [DEPTH-1:0][1:0]        entry_want;
  logic [COUNT_W-1:0]           count;
  logic                         empty;

  // incoming destinations
  logic [1:0] in_want;
  assign in_want[0] = |in_mask[HALF-1:0];
  assign in_want[1] = |in_mask[MASK_W-1:HALF];

  // head select
  assign head_valid = empty ? in_valid : 1'b1;
  assign head_kind = empty ? in_kind : entry_kind[0];
  assign head_mask = empty ? in_mask : entry_mask[0];
  assign head_data = empty ? in_data : entry_data[0];
  assign head_want = empty ? in_want : entry_want[0];

  // buffer moves
  logic pop;
  logic shift;
  logic push;
  logic [COUNT_W-1:0] write_index;
  logic [COUNT_W-1:0] count_next;

  assign pop = head_valid && retire;
  assign shift = pop && !empty;
  assign push = in_valid && !(empty && retire);
  assign write_index = count - COUNT_W'(shift);
  assign count_next = count + COUNT_W'(push) - COUNT_W'(shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      empty <= 1'b1;
      in_credit <= 1'b0;
    end else begin
      count <= count_next;
      empty <= count_next == '0;
      in_credit <= pop;
    end
  end

  // entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic load;
    logic move;

    assign load = push && (write_index == COUNT_W'(k));
    assign move = shift && (k < DEPTH - 1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_kind[k] <= 1'b0;
        entry_mask[k] <= '0;
        entry_want[k] <= '0;
      end else if (load) begin
        entry_kind[k] <= in_kind;
        entry_mask[k] <= in_mask;
        entry_want[k] <= empty ? in_want & ~served : in_want;
      end else if (move) begin
        entry_kind[k] <= entry_kind[(k+1)%DEPTH];
        entry_mask[k] <= entry_mask[(k+1)%DEPTH];
        entry_want[k] <= entry_want[(k+1)%DEPTH];
      end else if (k == 0 && !empty) begin
        entry_want[k] <= entry_want[k] & ~served;
      end
    end

    // Payload has no reset: it is read only while its entry is counted.
    always_ff @(posedge clk) begin
      if (load) begin
        entry_data[k] <= in_data;
      end else if (move) begin
        entry_data[k] <= entry_data[(k+1)%DEPTH];
      end
    end
  end

  // A sender that keeps to its credits can never hit a full buffer unless
  // the head leaves in the same cycle.
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_valid |-> (count < COUNT_W'(DEPTH)) || shift);

endmodule

// Switch input buffer with bypass and credit return
//
// We keep up to DEPTH flits as a shift register, so the head always sits in
// entry 0, and an empty buffer passes the incoming flit on as the head in the
// cycle it arrives. Each entry keeps the destination bits of a copy (none for
// a watermark), which the switch clears as outputs are served. Because the
// retire decision comes late in the cycle, every entry has its next value
// ready for both outcomes and the shift picks one in the last gate.
module sfh_switch_buffer
  import sfh_pkg::*;
#(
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

  logic [DEPTH-1:0]             entry_kind;
  logic [DEPTH-1:0][MASK_W-1:0] entry_mask;
  logic [DEPTH-1:0][63:0]       entry_data;
  logic [DEPTH-1:0][1:0]        entry_want;
  logic [DEPTH-1:0]             occupied;
  logic                         empty;
  logic                         payload_empty;

  // incoming destinations
  logic [1:0] in_want;
  assign in_want[0] = in_kind == KIND_COPY && |in_mask[HALF-1:0];
  assign in_want[1] = in_kind == KIND_COPY && |in_mask[MASK_W-1:HALF];

  // head select
  // The payload select has its own copy of the empty flag, which keeps the
  // 70 loads of the head mux off the retire logic.
  assign empty = !occupied[0];
  assign head_valid = empty ? in_valid : 1'b1;
  assign head_kind = empty ? in_kind : entry_kind[0];
  assign head_want = empty ? in_want : entry_want[0];
  assign head_mask = payload_empty ? in_mask : entry_mask[0];
  assign head_data = payload_empty ? in_data : entry_data[0];

  // buffer moves
  logic pop;
  logic shift;
  logic push;

  assign pop = head_valid && retire;
  assign shift = !empty && retire;
  assign push = in_valid && !(empty && retire);

  // Occupancy is kept as a thermometer code, with occupied[k] set while
  // entry k holds a flit.
  logic [DEPTH-1:0] occupied_next;

  always_comb begin
    occupied_next = occupied;
    if (shift && !push) begin
      occupied_next = occupied >> 1;
    end else if (push && !shift) begin
      occupied_next = (occupied << 1) | DEPTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      payload_empty <= 1'b1;
      in_credit <= 1'b0;
    end else begin
      occupied <= occupied_next;
      payload_empty <= !occupied_next[0];
      in_credit <= pop;
    end
  end

  // entries
  // A free entry loads the incoming flit whatever its valid bit, because its
  // contents are read only once it is occupied. That leaves each register a
  // choice of its own value, the entry above and the input, with the shift
  // as the last select.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    localparam int ABOVE = (k + 1) % DEPTH;

    logic       keep;
    logic       take_above;
    logic [1:0] want_kept;

    assign keep = occupied[k];
    assign take_above = k < DEPTH - 1 && occupied[ABOVE];

    // The head clears the halves served in this cycle, also when it is the
    // incoming flit and stays.
    if (k == 0) begin : g_head
      assign want_kept = (keep ? entry_want[k] : in_want) & ~served;
    end else begin : g_rest
      assign want_kept = keep ? entry_want[k] : in_want;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_kind[k] <= 1'b0;
        entry_mask[k] <= '0;
        entry_want[k] <= '0;
      end else if (shift) begin
        entry_kind[k] <= take_above ? entry_kind[ABOVE] : in_kind;
        entry_mask[k] <= take_above ? entry_mask[ABOVE] : in_mask;
        entry_want[k] <= take_above ? entry_want[ABOVE] : in_want;
      end else begin
        entry_kind[k] <= keep ? entry_kind[k] : in_kind;
        entry_mask[k] <= keep ? entry_mask[k] : in_mask;
        entry_want[k] <= want_kept;
      end
    end

    // Payload has no reset: it is read only while its entry is occupied.
    always_ff @(posedge clk) begin
      if (shift) begin
        entry_data[k] <= take_above ? entry_data[ABOVE] : in_data;
      end else begin
        entry_data[k] <= keep ? entry_data[k] : in_data;
      end
    end
  end

  // A sender that keeps to its credits can never hit a full buffer unless
  // the head leaves in the same cycle.
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_valid |-> !occupied[DEPTH-1] || shift);

  a_payload_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    payload_empty == empty);

endmodule

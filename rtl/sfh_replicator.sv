// Copy pair from a hit and its lookup entry, or one watermark flit
module sfh_replicator
  import sfh_pkg::*;
(
  input  logic        in_valid,
  input  logic        in_kind,
  input  logic [47:0] in_info,
  // reserved route bits 31:24 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] in_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        write,
  output logic        entry_kind,
  output logic        entry_second,
  output logic [63:0] entry_data,
  output logic [7:0]  entry_mask,
  output logic [15:0] entry_second_cells,
  output logic [7:0]  entry_second_mask,
  output logic        count_no_route
);

  logic [7:0]  mask_a;
  logic [15:0] cells_a;
  logic [7:0]  mask_b;
  logic [15:0] cells_b;
  logic        route_a;
  logic        route_b;
  logic        hit;

  assign mask_a = in_entry[7:0];
  assign cells_a = in_entry[23:8];
  assign mask_b = in_entry[39:32];
  assign cells_b = in_entry[55:40];
  assign route_a = |mask_a;
  assign route_b = |mask_b;
  assign hit = in_valid && (in_kind == KIND_COPY);

  // A lone copy B moves into the first flit so that it leaves one cycle earlier.
  always_comb begin
    entry_kind = in_kind;
    entry_second = 1'b0;
    entry_data = {16'b0, in_info};
    entry_mask = '0;
    entry_second_cells = cells_b;
    entry_second_mask = mask_b;
    if (in_kind == KIND_COPY) begin
      entry_second = route_a && route_b;
      entry_data = {in_info, route_a ? cells_a : cells_b};
      entry_mask = route_a ? mask_a : mask_b;
    end
  end

  assign write = (in_valid && in_kind == KIND_WATERMARK) || (hit && (route_a || route_b));
  assign count_no_route = hit && !route_a && !route_b;

endmodule

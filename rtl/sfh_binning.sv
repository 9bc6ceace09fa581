// Lookup address of a hit from its u coordinate and the link's BIN register
module sfh_binning (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] bin_config,

  input  logic        in_valid,
  input  logic        in_kind,
  input  logic [47:0] in_info,

  output logic        lut_req,
  output logic [7:0]  lut_addr,
  output logic        out_valid,
  output logic        out_kind,
  output logic [47:0] out_info
);

  logic [15:0] offset;
  logic [3:0]  shift;
  logic [15:0] difference;
  logic [15:0] shifted;
  logic [7:0]  bin;

  assign offset = bin_config[15:0];
  assign shift = bin_config[19:16];
  assign difference = in_info[31:16] - offset;
  assign shifted = difference >> shift;
  assign bin = (|shifted[15:8]) ? 8'hFF : shifted[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lut_req <= 1'b0;
      lut_addr <= '0;
      out_valid <= 1'b0;
      out_kind <= 1'b0;
      out_info <= '0;
    end else begin
      lut_req <= in_valid && (in_kind == sfh_pkg::KIND_COPY);
      lut_addr <= bin;
      out_valid <= in_valid;
      out_kind <= in_kind;
      out_info <= in_info;
    end
  end

endmodule

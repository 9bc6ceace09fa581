// 2x2 replicating butterfly switch (stub: ports fixed, body to come)
module sfh_switch #(
  parameter int MASK_W = 8,
  parameter int DEPTH = 2,
  parameter int CREDITS = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          run,
  input  logic [11:0]                   start_stamp,
  input  logic [1:0]                    in_enable,
  input  logic [1:0]                    in_valid,
  input  logic [1:0]                    in_kind,
  input  logic [1:0][MASK_W-1:0]        in_mask,
  input  logic [1:0][63:0]              in_data,
  output logic [1:0]                    in_credit,
  output logic [1:0]                    out_valid,
  output logic [1:0]                    out_kind,
  output logic [1:0][MASK_W/2-1:0]      out_mask,
  output logic [1:0][63:0]              out_data,
  input  logic [1:0]                    out_credit
);
endmodule

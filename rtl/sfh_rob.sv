// Reorder buffer of one output (stub: ports fixed, body to come)
module sfh_rob (
  input  logic              clk_fast,
  input  logic              clk_div2,
  input  logic              clk_div4,
  input  logic              rst_fast_n,
  input  logic              rst_div2_n,
  input  logic              rst_div4_n,
  input  logic              run,
  input  logic [11:0]       start_stamp,
  input  logic              in_valid,
  input  logic              in_kind,
  input  logic [63:0]       in_data,
  output logic [1:0]        arr_valid,
  output logic [1:0]        arr_eoe,
  output logic [127:0]      arr_data,
  input  logic              arr_credit,
  input  logic [7:0]        counter_clear,
  output logic [7:0][31:0]  counters,
  output logic              stall
);
endmodule

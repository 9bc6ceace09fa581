// Reorder SRAM, 128 x 64, written on wclk and read on rclk
// Both macro clocks are gated, since the macro draws power on every clock
// edge. The write gate opens for every flit that reaches the slot controller,
// a register ahead of the write decision, which comes too late for the gate's
// setup. Nothing here is scanned, so the gates have no test enable.
module sfh_rob_ram (
  input  logic        wclk,
  input  logic        write_window,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic ram_wclk;
  logic ram_rclk;

  sfh_clock_gate u_write_gate (
    .clk         (wclk),
    .enable      (write_window),
    .test_enable (1'b0),
    .gclk        (ram_wclk)
  );

  sfh_clock_gate u_read_gate (
    .clk         (rclk),
    .enable      (read),
    .test_enable (1'b0),
    .gclk        (ram_rclk)
  );

  fakeregfile_128x64 u_ram (
    .wclk(ram_wclk),
    .wen_in(write),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}}),
    .rclk(ram_rclk),
    .ren_in(read),
    .raddr_in(raddr),
    .rdata_out(rdata)
  );

endmodule

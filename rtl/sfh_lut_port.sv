// Lookup SRAM of one link, shared between lookups while running and table accesses while stopped
module sfh_lut_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        lookup_req,
  input  logic [7:0]  lookup_addr,
  input  logic        table_enable,
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [63:0] table_wdata,
  output logic [63:0] rdata
);

  logic       table_seen_q;
  logic       table_strobe;
  logic       ram_enable;
  logic       ram_write;
  logic [7:0] ram_addr;

  // The register engine holds table_enable for one clk_div4 cycle, which spans
  // two clk_div2 edges. Only the first edge is let through, so that a table
  // access takes exactly one SRAM cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_seen_q <= 1'b0;
    end else begin
      table_seen_q <= table_enable;
    end
  end

  assign table_strobe = table_enable && !table_seen_q;

  // input mux
  assign ram_enable = run ? lookup_req : table_strobe;
  assign ram_write = !run && table_strobe && table_write;
  assign ram_addr = run ? lookup_addr : table_addr;

  sfh_lut_ram u_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .addr(ram_addr),
    .wdata(table_wdata),
    .rdata(rdata)
  );

endmodule

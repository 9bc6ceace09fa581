// Link counters and BIN registers of the partition on the cfg bus. The
// clk_div2 counters are read from clk_div4 as timed synchronous paths, and
// OVERFLOW counts on clk_div4 the steps of a Gray count on lnk_clk.
module sfh_link_regs (
  input  logic             clk_div2,
  input  logic             clk_div4,
  input  logic             rst_div2_n,
  input  logic             rst_div4_n,

  input  logic [5:0]       cfg_addr,
  input  logic             cfg_wr,
  input  logic             cfg_rd,
  input  logic [19:0]      cfg_wdata,
  output logic [31:0]      cfg_rdata,

  input  logic [1:0]       lnk_clk,
  input  logic [1:0]       lnk_core_rst_n,
  input  logic [1:0]       overflow,

  input  logic [1:0]       count_hit,
  input  logic [1:0]       count_eoe,
  input  logic [1:0]       count_malformed,
  input  logic [1:0]       count_stamp_error,
  input  logic [1:0]       count_no_route,
  input  logic [1:0]       count_discarded,

  output logic [1:0][19:0] bin_config
);

  localparam int OVERFLOW = 0;
  localparam int BIN = 7;

  // write decode
  logic [1:0][7:0] clear;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      clear <= '0;
    end else begin
      for (int link = 0; link < 2; link++) begin
        for (int index = 0; index < 8; index++) begin
          clear[link][index] <= cfg_wr && (cfg_addr == {2'b00, 1'(link), 3'(index)});
        end
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      bin_config <= '0;
    end else begin
      for (int link = 0; link < 2; link++) begin
        if (cfg_wr && (cfg_addr == {2'b00, 1'(link), 3'(BIN)})) begin
          bin_config[link] <= cfg_wdata[19:0];
        end
      end
    end
  end

  // counters
  logic [1:0][7:0][31:0] value;
  logic [1:0][5:0]       events;

  for (genvar link = 0; link < 2; link++) begin : g_link
    assign events[link] = {count_discarded[link], count_no_route[link], count_stamp_error[link],
                           count_malformed[link], count_eoe[link], count_hit[link]};

    sfh_ingress_overflow u_overflow (
      .lnk_clk    (lnk_clk[link]),
      .lnk_rst_n  (lnk_core_rst_n[link]),
      .overflow   (overflow[link]),
      .clk_div4   (clk_div4),
      .rst_div4_n (rst_div4_n),
      .clear      (clear[link][OVERFLOW]),
      .value      (value[link][OVERFLOW])
    );

    for (genvar index = 1; index < 7; index++) begin : g_counter
      sfh_counter #(.WIDTH(32)) u_counter (
        .clk      (clk_div2),
        .rst_n    (rst_div2_n),
        .clear    (clear[link][index]),
        .event_in (events[link][index-1]),
        .value    (value[link][index])
      );
    end

    assign value[link][BIN] = {12'b0, bin_config[link]};
  end

  // read
  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      cfg_rdata <= '0;
    end else if (cfg_rd) begin
      cfg_rdata <= (cfg_addr[5:4] == 2'b00) ? value[cfg_addr[3]][cfg_addr[2:0]] : '0;
    end
  end

endmodule

// Ingress partition: two link lanes, their registers and the stage-1 switch
module sfh_ingress #(
  parameter int SCAN_CHAINS = 10
) (
  input  logic        clk_fast,
  input  logic        clk_div2,
  input  logic        clk_div4,
  input  logic        rst_n,
  input  logic        lnk_clk0,
  input  logic        lnk_rst_n0,
  input  logic        rx0_valid,
  input  logic [63:0] rx0_data,
  input  logic        lnk_clk1,
  input  logic        lnk_rst_n1,
  input  logic        rx1_valid,
  input  logic [63:0] rx1_data,
  output logic        lut0_req,
  output logic [7:0]  lut0_addr,
  input  logic [63:0] lut0_rdata,
  output logic        lut1_req,
  output logic [7:0]  lut1_addr,
  input  logic [63:0] lut1_rdata,
  output logic        net0_valid,
  output logic        net0_kind,
  output logic [3:0]  net0_mask,
  output logic [63:0] net0_data,
  input  logic        net0_credit,
  output logic        net1_valid,
  output logic        net1_kind,
  output logic [3:0]  net1_mask,
  output logic [63:0] net1_data,
  input  logic        net1_credit,
  input  logic [5:0]  cfg_addr,
  input  logic        cfg_wr,
  input  logic        cfg_rd,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] cfg_rdata,
  input  logic        cfg_run,
  input  logic [11:0] cfg_start_stamp,
  input  logic [1:0]  cfg_link_en,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // link FIFO words, 12 to 24
  localparam int FIFO_DEPTH = 24;

  // The storage gates open while shifting, so that every chain shifts
  // through the gated registers.
  logic shift_enable;

  assign shift_enable = test_mode & scan_en;

  // core reset, once per domain
  // The clk_fast copy also resets the link-clock synchronisers asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_fast_n;
  /* verilator lint_on SYNCASYNCNET */
  logic rst_div2_n;
  logic rst_div4_n;

  always_ff @(posedge clk_fast) begin
    rst_fast_n <= rst_n;
  end

  always_ff @(posedge clk_div2) begin
    rst_div2_n <= rst_n;
  end

  always_ff @(posedge clk_div4) begin
    rst_div4_n <= rst_n;
  end

  // run control in clk_div2
  logic        run_div2;
  logic        run_div2_last;
  logic [11:0] start_stamp_div2;
  logic [1:0]  link_enable_div2;
  logic        run_start;

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      run_div2 <= 1'b0;
      run_div2_last <= 1'b0;
      start_stamp_div2 <= '0;
      link_enable_div2 <= '0;
    end else begin
      run_div2 <= cfg_run;
      run_div2_last <= run_div2;
      start_stamp_div2 <= cfg_start_stamp;
      link_enable_div2 <= cfg_link_en;
    end
  end

  assign run_start = run_div2 && !run_div2_last;

  // START_STAMP and LINK_EN change only while RUN is 0, so the switch takes
  // clk_fast copies of them, which keeps the clk_div4 ports off its stamp
  // arithmetic. RUN goes straight in, so that every level sees it rise on the
  // same edge.
  logic [11:0] start_stamp_fast;
  logic [1:0]  link_enable_fast;

  always_ff @(posedge clk_fast) begin
    if (!rst_fast_n) begin
      start_stamp_fast <= '0;
      link_enable_fast <= '0;
    end else begin
      start_stamp_fast <= cfg_start_stamp;
      link_enable_fast <= cfg_link_en;
    end
  end

  // lanes
  logic [1:0]        lnk_clk;
  logic [1:0]        lnk_rst_n;
  logic [1:0]        rx_valid;
  logic [1:0][63:0]  rx_data;
  logic [1:0]        lut_req;
  logic [1:0][7:0]   lut_addr;
  logic [1:0][63:0]  lut_rdata;
  logic [1:0]        lnk_core_rst_n;
  logic [1:0]        overflow;
  logic [1:0][19:0]  bin_config;
  logic [1:0]        lane_valid;
  logic [1:0]        lane_kind;
  logic [1:0][7:0]   lane_mask;
  logic [1:0][63:0]  lane_data;
  logic [1:0]        lane_credit;
  logic [1:0]        count_hit;
  logic [1:0]        count_eoe;
  logic [1:0]        count_malformed;
  logic [1:0]        count_stamp_error;
  logic [1:0]        count_no_route;
  logic [1:0]        count_discarded;

  assign lnk_clk = {lnk_clk1, lnk_clk0};
  assign lnk_rst_n = {lnk_rst_n1, lnk_rst_n0};
  assign rx_valid = {rx1_valid, rx0_valid};
  assign rx_data = {rx1_data, rx0_data};
  assign lut_rdata = {lut1_rdata, lut0_rdata};
  assign lut0_req = lut_req[0];
  assign lut0_addr = lut_addr[0];
  assign lut1_req = lut_req[1];
  assign lut1_addr = lut_addr[1];

  for (genvar link = 0; link < 2; link++) begin : g_lane
    sfh_lane #(.FIFO_DEPTH(FIFO_DEPTH)) u_lane (
      .clk_fast          (clk_fast),
      .clk_div2          (clk_div2),
      .rst_fast_n        (rst_fast_n),
      .rst_div2_n        (rst_div2_n),
      .test_enable       (shift_enable),
      .lnk_clk           (lnk_clk[link]),
      .lnk_rst_n         (lnk_rst_n[link]),
      .rx_valid          (rx_valid[link]),
      .rx_data           (rx_data[link]),
      .lnk_core_rst_n    (lnk_core_rst_n[link]),
      .overflow          (overflow[link]),
      .run               (run_div2),
      .run_start         (run_start),
      .start_stamp       (start_stamp_div2),
      .link_enable       (link_enable_div2[link]),
      .bin_config        (bin_config[link]),
      .lut_req           (lut_req[link]),
      .lut_addr          (lut_addr[link]),
      .lut_rdata         (lut_rdata[link]),
      .out_valid         (lane_valid[link]),
      .out_kind          (lane_kind[link]),
      .out_mask          (lane_mask[link]),
      .out_data          (lane_data[link]),
      .credit_return     (lane_credit[link]),
      .count_hit         (count_hit[link]),
      .count_eoe         (count_eoe[link]),
      .count_malformed   (count_malformed[link]),
      .count_stamp_error (count_stamp_error[link]),
      .count_no_route    (count_no_route[link]),
      .count_discarded   (count_discarded[link])
    );
  end

  // registers
  sfh_link_regs u_link_regs (
    .clk_div2          (clk_div2),
    .clk_div4          (clk_div4),
    .rst_div2_n        (rst_div2_n),
    .rst_div4_n        (rst_div4_n),
    .cfg_addr          (cfg_addr),
    .cfg_wr            (cfg_wr),
    .cfg_rd            (cfg_rd),
    .cfg_wdata         (cfg_wdata[19:0]),
    .cfg_rdata         (cfg_rdata),
    .lnk_clk           (lnk_clk),
    .lnk_core_rst_n    (lnk_core_rst_n),
    .overflow          (overflow),
    .count_hit         (count_hit),
    .count_eoe         (count_eoe),
    .count_malformed   (count_malformed),
    .count_stamp_error (count_stamp_error),
    .count_no_route    (count_no_route),
    .count_discarded   (count_discarded),
    .bin_config        (bin_config)
  );

  // stage-1 switch behind the registered credit port
  logic [1:0]       net_credit;
  logic [1:0]       net_valid;
  logic [1:0]       net_kind;
  logic [1:0][3:0]  net_mask;
  logic [1:0][63:0] net_data;

  always_ff @(posedge clk_fast) begin
    if (!rst_fast_n) begin
      net_credit <= '0;
    end else begin
      net_credit <= {net1_credit, net0_credit};
    end
  end

  sfh_switch #(.MASK_W(8), .DEPTH(2), .CREDITS(3)) u_stage1 (
    .clk         (clk_fast),
    .rst_n       (rst_fast_n),
    .run         (cfg_run),
    .start_stamp (start_stamp_fast),
    .in_enable   (link_enable_fast),
    .in_valid    (lane_valid),
    .in_kind     (lane_kind),
    .in_mask     (lane_mask),
    .in_data     (lane_data),
    .in_credit   (lane_credit),
    .out_valid   (net_valid),
    .out_kind    (net_kind),
    .out_mask    (net_mask),
    .out_data    (net_data),
    .out_credit  (net_credit)
  );

  assign net0_valid = net_valid[0];
  assign net0_kind = net_kind[0];
  assign net0_mask = net_mask[0];
  assign net0_data = net_data[0];
  assign net1_valid = net_valid[1];
  assign net1_kind = net_kind[1];
  assign net1_mask = net_mask[1];
  assign net1_data = net_data[1];

  // Scan chains are stitched after synthesis, which rewires these ports.
  assign scan_out = '0;

endmodule

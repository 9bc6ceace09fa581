// Sainfoin-HD top level.
// Four ingress partitions feed stages 2 and 3 of the butterfly and the eight
// reorder buffers. The top also holds the lookup SRAMs, the clock generator and
// the APB register path, and re-registers the core reset once per clock domain.
module sainfoin_hd #(
  parameter int SCAN_CHAINS = 58
) (
  input  logic         clk_fast,
  input  logic         rst_n,
  input  logic         lnk_clk0,
  input  logic         lnk_rst_n0,
  input  logic         rx0_valid,
  input  logic [63:0]  rx0_data,
  input  logic         lnk_clk1,
  input  logic         lnk_rst_n1,
  input  logic         rx1_valid,
  input  logic [63:0]  rx1_data,
  input  logic         lnk_clk2,
  input  logic         lnk_rst_n2,
  input  logic         rx2_valid,
  input  logic [63:0]  rx2_data,
  input  logic         lnk_clk3,
  input  logic         lnk_rst_n3,
  input  logic         rx3_valid,
  input  logic [63:0]  rx3_data,
  input  logic         lnk_clk4,
  input  logic         lnk_rst_n4,
  input  logic         rx4_valid,
  input  logic [63:0]  rx4_data,
  input  logic         lnk_clk5,
  input  logic         lnk_rst_n5,
  input  logic         rx5_valid,
  input  logic [63:0]  rx5_data,
  input  logic         lnk_clk6,
  input  logic         lnk_rst_n6,
  input  logic         rx6_valid,
  input  logic [63:0]  rx6_data,
  input  logic         lnk_clk7,
  input  logic         lnk_rst_n7,
  input  logic         rx7_valid,
  input  logic [63:0]  rx7_data,
  output logic [1:0]   arr0_valid,
  output logic [1:0]   arr0_eoe,
  output logic [127:0] arr0_data,
  input  logic         arr0_credit,
  output logic [1:0]   arr1_valid,
  output logic [1:0]   arr1_eoe,
  output logic [127:0] arr1_data,
  input  logic         arr1_credit,
  output logic [1:0]   arr2_valid,
  output logic [1:0]   arr2_eoe,
  output logic [127:0] arr2_data,
  input  logic         arr2_credit,
  output logic [1:0]   arr3_valid,
  output logic [1:0]   arr3_eoe,
  output logic [127:0] arr3_data,
  input  logic         arr3_credit,
  output logic [1:0]   arr4_valid,
  output logic [1:0]   arr4_eoe,
  output logic [127:0] arr4_data,
  input  logic         arr4_credit,
  output logic [1:0]   arr5_valid,
  output logic [1:0]   arr5_eoe,
  output logic [127:0] arr5_data,
  input  logic         arr5_credit,
  output logic [1:0]   arr6_valid,
  output logic [1:0]   arr6_eoe,
  output logic [127:0] arr6_data,
  input  logic         arr6_credit,
  output logic [1:0]   arr7_valid,
  output logic [1:0]   arr7_eoe,
  output logic [127:0] arr7_data,
  input  logic         arr7_credit,
  output logic         arr_clk,
  output logic         arr_phase,
  output logic         arr_ready,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [15:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int PART_CHAINS = 10;
  localparam int PART_SCAN = 4 * PART_CHAINS;

  // clocks and resets
  logic clk_fast_gated;
  logic clk_div2;
  logic clk_div4;
  logic core_rst_n;
  logic rst_fast_q;
  logic rst_div2_q;
  logic rst_div4_q;
  logic arr_phase_q;
  logic arr_ready_q;

  // configuration
  logic        run;
  logic [11:0] start_stamp;
  logic [7:0]  link_en;
  logic [5:0]  cfg_addr;
  logic [3:0]  cfg_wr;
  logic [3:0]  cfg_rd;
  logic [31:0] cfg_wdata;
  logic [3:0][31:0] cfg_rdata;

  // APB handshake
  logic        request;
  logic [15:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;

  // lookups, by link
  logic [7:0]       lut_req;
  logic [7:0][7:0]  lut_addr;
  logic [7:0][63:0] lut_rdata;
  logic [7:0]       table_enable;
  logic             table_write;
  logic [7:0]       table_addr;
  logic [63:0]      table_wdata;

  // stage-1 outputs, by half and partition
  logic [1:0][3:0]        net_valid;
  logic [1:0][3:0]        net_kind;
  logic [1:0][3:0][3:0]   net_mask;
  logic [1:0][3:0][63:0]  net_data;
  logic [1:0][3:0]        net_credit;

  // stage-2 outputs, by group, half and output
  logic [1:0][1:0][1:0]        stage2_valid;
  logic [1:0][1:0][1:0]        stage2_kind;
  logic [1:0][1:0][1:0][1:0]   stage2_mask;
  logic [1:0][1:0][1:0][63:0]  stage2_data;
  logic [1:0][1:0][1:0]        stage2_credit;

  // stage-3 outputs, by output j
  logic [7:0]       rob_valid;
  logic [7:0]       rob_kind;
  logic [7:0]       rob_mask;
  logic [7:0][63:0] rob_data;

  // reorder buffer status
  logic [7:0][7:0]       counter_clear;
  logic [7:0][7:0][31:0] rob_counters;
  logic [7:0]            rob_stall;

  // clock generator
  sfh_clkgen u_clkgen (
    .clk_fast(clk_fast),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_fast_gated(clk_fast_gated),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .core_rst_n(core_rst_n)
  );

  // per-domain core reset
  always_ff @(posedge clk_fast_gated) begin
    rst_fast_q <= core_rst_n;
  end

  always_ff @(posedge clk_div2) begin
    rst_div2_q <= core_rst_n;
  end

  always_ff @(posedge clk_div4) begin
    rst_div4_q <= core_rst_n;
  end

  // clk_fast reset copies
  // One reset register for the whole top missed clk_fast by 560 ps across the
  // die, so each switch and reorder buffer gets its own copy beside it. The
  // top's clk_fast logic then leaves reset one cycle after the partitions',
  // which nothing notices, since nothing moves before RUN is set.
  logic [1:0][1:0] stage2_rst_n;
  logic [1:0][1:0] stage3_rst_n;
  logic [7:0]      rob_rst_n;

  always_ff @(posedge clk_fast_gated) begin
    stage2_rst_n <= {4{rst_fast_q}};
    stage3_rst_n <= {4{rst_fast_q}};
    rob_rst_n <= {8{rst_fast_q}};
  end

  // array clock, phase and ready
  always_ff @(posedge clk_div4) begin
    if (!rst_div4_q) begin
      arr_phase_q <= 1'b0;
      arr_ready_q <= 1'b0;
    end else begin
      arr_phase_q <= !arr_phase_q;
      arr_ready_q <= 1'b1;
    end
  end

  assign arr_clk = clk_div4;
  assign arr_phase = arr_phase_q;
  assign arr_ready = arr_ready_q;

  // APB slave
  sfh_apb u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .core_rst_n(core_rst_n),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .request(request),
    .request_addr(request_addr),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  // register engine
  sfh_regs u_regs (
    .clk(clk_div4),
    .rst_n(rst_div4_q),
    .request(request),
    .request_addr(request_addr),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .run(run),
    .start_stamp(start_stamp),
    .link_en(link_en),
    .cfg_addr(cfg_addr),
    .cfg_wr(cfg_wr),
    .cfg_rd(cfg_rd),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .counter_clear(counter_clear),
    .counters(rob_counters),
    .stall(rob_stall),
    .table_enable(table_enable),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_rdata(lut_rdata)
  );

  // Configuration copies
  // Each partition, switch and reorder buffer gets its own clk_div4 copy of
  // RUN, START_STAMP and the link enables, placed beside it, so the step into
  // its clk_fast registers stays short. Every copy loads on the same edge, so
  // all levels still see RUN rise together, one clk_div4 cycle after CTRL.
  logic [3:0]            part_run;
  logic [3:0][11:0]      part_start_stamp;
  logic [3:0][1:0]       part_link_en;
  logic [1:0][1:0]       stage2_run;
  logic [1:0][1:0][11:0] stage2_start_stamp;
  logic [1:0][1:0][1:0]  stage2_in_enable;
  logic [1:0][1:0]       stage3_run;
  logic [1:0][1:0][11:0] stage3_start_stamp;
  logic [1:0]            stage3_in_enable;
  logic [7:0]            rob_run;
  logic [7:0][11:0]      rob_start_stamp;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_q) begin
      part_run <= '0;
      part_start_stamp <= '0;
      part_link_en <= '0;
      stage2_run <= '0;
      stage2_start_stamp <= '0;
      stage2_in_enable <= '0;
      stage3_run <= '0;
      stage3_start_stamp <= '0;
      stage3_in_enable <= '0;
      rob_run <= '0;
      rob_start_stamp <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        part_run[p] <= run;
        part_start_stamp[p] <= start_stamp;
        part_link_en[p] <= link_en[2*p +: 2];
      end
      for (int g = 0; g < 2; g++) begin
        for (int h = 0; h < 2; h++) begin
          stage2_run[g][h] <= run;
          stage2_start_stamp[g][h] <= start_stamp;
          stage2_in_enable[g][h][0] <= |link_en[4*g +: 2];
          stage2_in_enable[g][h][1] <= |link_en[4*g+2 +: 2];
          stage3_run[g][h] <= run;
          stage3_start_stamp[g][h] <= start_stamp;
        end
      end
      stage3_in_enable[0] <= |link_en[3:0];
      stage3_in_enable[1] <= |link_en[7:4];
      for (int j = 0; j < 8; j++) begin
        rob_run[j] <= run;
        rob_start_stamp[j] <= start_stamp;
      end
    end
  end

  // lookup SRAMs
  for (genvar k = 0; k < 8; k++) begin : g_lut
    sfh_lut_port u_lut_port (
      .clk(clk_div2),
      .rst_n(rst_div2_q),
      .run(run),
      .lookup_req(lut_req[k]),
      .lookup_addr(lut_addr[k]),
      .table_enable(table_enable[k]),
      .table_write(table_write),
      .table_addr(table_addr),
      .table_wdata(table_wdata),
      .rdata(lut_rdata[k])
    );
  end

  // ingress partitions: partition p serves links 2p and 2p+1
  sfh_ingress u_part0 (
    .clk_fast(clk_fast_gated),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .rst_n(core_rst_n),
    .lnk_clk0(lnk_clk0),
    .lnk_rst_n0(lnk_rst_n0),
    .rx0_valid(rx0_valid),
    .rx0_data(rx0_data),
    .lnk_clk1(lnk_clk1),
    .lnk_rst_n1(lnk_rst_n1),
    .rx1_valid(rx1_valid),
    .rx1_data(rx1_data),
    .lut0_req(lut_req[0]),
    .lut0_addr(lut_addr[0]),
    .lut0_rdata(lut_rdata[0]),
    .lut1_req(lut_req[1]),
    .lut1_addr(lut_addr[1]),
    .lut1_rdata(lut_rdata[1]),
    .net0_valid(net_valid[0][0]),
    .net0_kind(net_kind[0][0]),
    .net0_mask(net_mask[0][0]),
    .net0_data(net_data[0][0]),
    .net0_credit(net_credit[0][0]),
    .net1_valid(net_valid[1][0]),
    .net1_kind(net_kind[1][0]),
    .net1_mask(net_mask[1][0]),
    .net1_data(net_data[1][0]),
    .net1_credit(net_credit[1][0]),
    .cfg_addr(cfg_addr),
    .cfg_wr(cfg_wr[0]),
    .cfg_rd(cfg_rd[0]),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[0]),
    .cfg_run(part_run[0]),
    .cfg_start_stamp(part_start_stamp[0]),
    .cfg_link_en(part_link_en[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0 +: PART_CHAINS]),
    .scan_out(scan_out[0 +: PART_CHAINS])
  );

  sfh_ingress u_part1 (
    .clk_fast(clk_fast_gated),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .rst_n(core_rst_n),
    .lnk_clk0(lnk_clk2),
    .lnk_rst_n0(lnk_rst_n2),
    .rx0_valid(rx2_valid),
    .rx0_data(rx2_data),
    .lnk_clk1(lnk_clk3),
    .lnk_rst_n1(lnk_rst_n3),
    .rx1_valid(rx3_valid),
    .rx1_data(rx3_data),
    .lut0_req(lut_req[2]),
    .lut0_addr(lut_addr[2]),
    .lut0_rdata(lut_rdata[2]),
    .lut1_req(lut_req[3]),
    .lut1_addr(lut_addr[3]),
    .lut1_rdata(lut_rdata[3]),
    .net0_valid(net_valid[0][1]),
    .net0_kind(net_kind[0][1]),
    .net0_mask(net_mask[0][1]),
    .net0_data(net_data[0][1]),
    .net0_credit(net_credit[0][1]),
    .net1_valid(net_valid[1][1]),
    .net1_kind(net_kind[1][1]),
    .net1_mask(net_mask[1][1]),
    .net1_data(net_data[1][1]),
    .net1_credit(net_credit[1][1]),
    .cfg_addr(cfg_addr),
    .cfg_wr(cfg_wr[1]),
    .cfg_rd(cfg_rd[1]),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[1]),
    .cfg_run(part_run[1]),
    .cfg_start_stamp(part_start_stamp[1]),
    .cfg_link_en(part_link_en[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[10 +: PART_CHAINS]),
    .scan_out(scan_out[10 +: PART_CHAINS])
  );

  sfh_ingress u_part2 (
    .clk_fast(clk_fast_gated),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .rst_n(core_rst_n),
    .lnk_clk0(lnk_clk4),
    .lnk_rst_n0(lnk_rst_n4),
    .rx0_valid(rx4_valid),
    .rx0_data(rx4_data),
    .lnk_clk1(lnk_clk5),
    .lnk_rst_n1(lnk_rst_n5),
    .rx1_valid(rx5_valid),
    .rx1_data(rx5_data),
    .lut0_req(lut_req[4]),
    .lut0_addr(lut_addr[4]),
    .lut0_rdata(lut_rdata[4]),
    .lut1_req(lut_req[5]),
    .lut1_addr(lut_addr[5]),
    .lut1_rdata(lut_rdata[5]),
    .net0_valid(net_valid[0][2]),
    .net0_kind(net_kind[0][2]),
    .net0_mask(net_mask[0][2]),
    .net0_data(net_data[0][2]),
    .net0_credit(net_credit[0][2]),
    .net1_valid(net_valid[1][2]),
    .net1_kind(net_kind[1][2]),
    .net1_mask(net_mask[1][2]),
    .net1_data(net_data[1][2]),
    .net1_credit(net_credit[1][2]),
    .cfg_addr(cfg_addr),
    .cfg_wr(cfg_wr[2]),
    .cfg_rd(cfg_rd[2]),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[2]),
    .cfg_run(part_run[2]),
    .cfg_start_stamp(part_start_stamp[2]),
    .cfg_link_en(part_link_en[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[20 +: PART_CHAINS]),
    .scan_out(scan_out[20 +: PART_CHAINS])
  );

  sfh_ingress u_part3 (
    .clk_fast(clk_fast_gated),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .rst_n(core_rst_n),
    .lnk_clk0(lnk_clk6),
    .lnk_rst_n0(lnk_rst_n6),
    .rx0_valid(rx6_valid),
    .rx0_data(rx6_data),
    .lnk_clk1(lnk_clk7),
    .lnk_rst_n1(lnk_rst_n7),
    .rx1_valid(rx7_valid),
    .rx1_data(rx7_data),
    .lut0_req(lut_req[6]),
    .lut0_addr(lut_addr[6]),
    .lut0_rdata(lut_rdata[6]),
    .lut1_req(lut_req[7]),
    .lut1_addr(lut_addr[7]),
    .lut1_rdata(lut_rdata[7]),
    .net0_valid(net_valid[0][3]),
    .net0_kind(net_kind[0][3]),
    .net0_mask(net_mask[0][3]),
    .net0_data(net_data[0][3]),
    .net0_credit(net_credit[0][3]),
    .net1_valid(net_valid[1][3]),
    .net1_kind(net_kind[1][3]),
    .net1_mask(net_mask[1][3]),
    .net1_data(net_data[1][3]),
    .net1_credit(net_credit[1][3]),
    .cfg_addr(cfg_addr),
    .cfg_wr(cfg_wr[3]),
    .cfg_rd(cfg_rd[3]),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[3]),
    .cfg_run(part_run[3]),
    .cfg_start_stamp(part_start_stamp[3]),
    .cfg_link_en(part_link_en[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[30 +: PART_CHAINS]),
    .scan_out(scan_out[30 +: PART_CHAINS])
  );

  // Stage 2, switch (g, h): inputs are half h of partitions 2g and 2g+1. The
  // partition registers the returned credit, so this hop has a loop of 3.
  // Its outputs reach stage 3 through a repeater register each way, so that
  // hop has a loop of 4.
  for (genvar g = 0; g < 2; g++) begin : g_stage2
    for (genvar h = 0; h < 2; h++) begin : g_half
      sfh_switch #(
        .MASK_W(4),
        .DEPTH(3),
        .CREDITS(4)
      ) u_switch (
        .clk(clk_fast_gated),
        .rst_n(stage2_rst_n[g][h]),
        .run(stage2_run[g][h]),
        .start_stamp(stage2_start_stamp[g][h]),
        .in_enable(stage2_in_enable[g][h]),
        .in_valid(net_valid[h][2*g +: 2]),
        .in_kind(net_kind[h][2*g +: 2]),
        .in_mask(net_mask[h][2*g +: 2]),
        .in_data(net_data[h][2*g +: 2]),
        .in_credit(net_credit[h][2*g +: 2]),
        .out_valid(stage2_valid[g][h]),
        .out_kind(stage2_kind[g][h]),
        .out_mask(stage2_mask[g][h]),
        .out_data(stage2_data[g][h]),
        .out_credit(stage2_credit[g][h])
      );
    end
  end

  // Stage 3, switch (h, b1): inputs are output b1 of stage-2 switches (0, h)
  // and (1, h). Output b0 goes to reorder buffer 4h + 2b1 + b0, which always
  // takes its flit, so the switch runs without credits.
  for (genvar h = 0; h < 2; h++) begin : g_stage3
    for (genvar b1 = 0; b1 < 2; b1++) begin : g_output
      logic [1:0]       in_valid;
      logic [1:0]       in_kind;
      logic [1:0][1:0]  in_mask;
      logic [1:0][63:0] in_data;
      logic [1:0]       in_credit;

      // repeater stage
      // The stage-2 switches sit over their partition pairs and the stage-3
      // switches at the middle of the die. One register each way spends one of
      // the two spare latency cycles on that wire.
      for (genvar g = 0; g < 2; g++) begin : g_input
        always_ff @(posedge clk_fast_gated) begin
          if (!stage3_rst_n[h][b1]) begin
            in_valid[g] <= 1'b0;
            in_kind[g] <= 1'b0;
            in_mask[g] <= '0;
            stage2_credit[g][h][b1] <= 1'b0;
          end else begin
            in_valid[g] <= stage2_valid[g][h][b1];
            in_kind[g] <= stage2_kind[g][h][b1];
            in_mask[g] <= stage2_mask[g][h][b1];
            stage2_credit[g][h][b1] <= in_credit[g];
          end
        end

        always_ff @(posedge clk_fast_gated) begin
          in_data[g] <= stage2_data[g][h][b1];
        end
      end

      sfh_switch #(
        .MASK_W(2),
        .DEPTH(4),
        .CREDITS(0)
      ) u_switch (
        .clk(clk_fast_gated),
        .rst_n(stage3_rst_n[h][b1]),
        .run(stage3_run[h][b1]),
        .start_stamp(stage3_start_stamp[h][b1]),
        .in_enable(stage3_in_enable),
        .in_valid(in_valid),
        .in_kind(in_kind),
        .in_mask(in_mask),
        .in_data(in_data),
        .in_credit(in_credit),
        .out_valid(rob_valid[4*h+2*b1 +: 2]),
        .out_kind(rob_kind[4*h+2*b1 +: 2]),
        .out_mask(rob_mask[4*h+2*b1 +: 2]),
        .out_data(rob_data[4*h+2*b1 +: 2]),
        .out_credit(2'b00)
      );
    end
  end

  // reorder buffers
  sfh_rob u_rob0 (
    .clk_fast(clk_fast_gated),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .rst_fast_n(rob_rst_n[0]),
    .rst_div2_n(rst_div2_q),
    .rst_div4_n(rst_div4_q),
    .run(rob_run[0]),
    .start_stamp(rob_start_stamp[0]),
    .in_valid(rob_valid[0]),
    .in_kind(rob_kind[0]),
    .in_data(rob_data[0]),
    .arr_valid(arr0_valid),
    .arr_eoe(arr0_eoe),
    .arr_data(arr0_data),
    .arr_credit(arr0_credit),
    .counter_clear(counter_clear[0]),
    .counters(rob_counters[0]),
    .stall(rob_stall[0])
  );

  sfh_rob u_rob1 (
    .clk_fast(clk_fast_gated),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .rst_fast_n(rob_rst_n[1]),
    .rst_div2_n(rst_div2_q),
    .rst_div4_n(rst_div4_q),
    .run(rob_run[1]),
    .start_stamp(rob_start_stamp[1]),
    .in_valid(rob_valid[1]),
    .in_kind(rob_kind[1]),
    .in_data(rob_data[1]),
    .arr_valid(arr1_valid),
    .arr_eoe(arr1_eoe),
    .arr_data(arr1_data),
    .arr_credit(arr1_credit),
    .counter_clear(counter_clear[1]),
    .counters(rob_counters[1]),
    .stall(rob_stall[1])
  );

  sfh_rob u_rob2 (
    .clk_fast(clk_fast_gated),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .rst_fast_n(rob_rst_n[2]),
    .rst_div2_n(rst_div2_q),
    .rst_div4_n(rst_div4_q),
    .run(rob_run[2]),
    .start_stamp(rob_start_stamp[2]),
    .in_valid(rob_valid[2]),
    .in_kind(rob_kind[2]),
    .in_data(rob_data[2]),
    .arr_valid(arr2_valid),
    .arr_eoe(arr2_eoe),
    .arr_data(arr2_data),
    .arr_credit(arr2_credit),
    .counter_clear(counter_clear[2]),
    .counters(rob_counters[2]),
    .stall(rob_stall[2])
  );

  sfh_rob u_rob3 (
    .clk_fast(clk_fast_gated),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .rst_fast_n(rob_rst_n[3]),
    .rst_div2_n(rst_div2_q),
    .rst_div4_n(rst_div4_q),
    .run(rob_run[3]),
    .start_stamp(rob_start_stamp[3]),
    .in_valid(rob_valid[3]),
    .in_kind(rob_kind[3]),
    .in_data(rob_data[3]),
    .arr_valid(arr3_valid),
    .arr_eoe(arr3_eoe),
    .arr_data(arr3_data),
    .arr_credit(arr3_credit),
    .counter_clear(counter_clear[3]),
    .counters(rob_counters[3]),
    .stall(rob_stall[3])
  );

  sfh_rob u_rob4 (
    .clk_fast(clk_fast_gated),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .rst_fast_n(rob_rst_n[4]),
    .rst_div2_n(rst_div2_q),
    .rst_div4_n(rst_div4_q),
    .run(rob_run[4]),
    .start_stamp(rob_start_stamp[4]),
    .in_valid(rob_valid[4]),
    .in_kind(rob_kind[4]),
    .in_data(rob_data[4]),
    .arr_valid(arr4_valid),
    .arr_eoe(arr4_eoe),
    .arr_data(arr4_data),
    .arr_credit(arr4_credit),
    .counter_clear(counter_clear[4]),
    .counters(rob_counters[4]),
    .stall(rob_stall[4])
  );

  sfh_rob u_rob5 (
    .clk_fast(clk_fast_gated),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .rst_fast_n(rob_rst_n[5]),
    .rst_div2_n(rst_div2_q),
    .rst_div4_n(rst_div4_q),
    .run(rob_run[5]),
    .start_stamp(rob_start_stamp[5]),
    .in_valid(rob_valid[5]),
    .in_kind(rob_kind[5]),
    .in_data(rob_data[5]),
    .arr_valid(arr5_valid),
    .arr_eoe(arr5_eoe),
    .arr_data(arr5_data),
    .arr_credit(arr5_credit),
    .counter_clear(counter_clear[5]),
    .counters(rob_counters[5]),
    .stall(rob_stall[5])
  );

  sfh_rob u_rob6 (
    .clk_fast(clk_fast_gated),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .rst_fast_n(rob_rst_n[6]),
    .rst_div2_n(rst_div2_q),
    .rst_div4_n(rst_div4_q),
    .run(rob_run[6]),
    .start_stamp(rob_start_stamp[6]),
    .in_valid(rob_valid[6]),
    .in_kind(rob_kind[6]),
    .in_data(rob_data[6]),
    .arr_valid(arr6_valid),
    .arr_eoe(arr6_eoe),
    .arr_data(arr6_data),
    .arr_credit(arr6_credit),
    .counter_clear(counter_clear[6]),
    .counters(rob_counters[6]),
    .stall(rob_stall[6])
  );

  sfh_rob u_rob7 (
    .clk_fast(clk_fast_gated),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .rst_fast_n(rob_rst_n[7]),
    .rst_div2_n(rst_div2_q),
    .rst_div4_n(rst_div4_q),
    .run(rob_run[7]),
    .start_stamp(rob_start_stamp[7]),
    .in_valid(rob_valid[7]),
    .in_kind(rob_kind[7]),
    .in_data(rob_data[7]),
    .arr_valid(arr7_valid),
    .arr_eoe(arr7_eoe),
    .arr_data(arr7_data),
    .arr_credit(arr7_credit),
    .counter_clear(counter_clear[7]),
    .counters(rob_counters[7]),
    .stall(rob_stall[7])
  );

  // The top's own chains are stitched by the flow after placement.
  assign scan_out[SCAN_CHAINS-1:PART_SCAN] = '0;

endmodule

// Latency bench on the whole top, one hit per link without contention
`timescale 1ps / 1ps

module sfh_latency_tb;

  localparam int LINKS = 8;
  localparam int OUTPUTS = 8;
  localparam logic [11:0] START = 12'h100;
  localparam logic [15:0] BIN_ENTRY = 16'd7;
  localparam logic [15:0] CELLS_A = 16'h00A1;
  localparam logic [15:0] CELLS_B = 16'h00B2;
  localparam int SETTLE_CYCLES = 400;

  // stimulus
  logic                  clk_fast = 1'b0;
  logic                  rst_n = 1'b0;
  logic [LINKS-1:0]      lnk_clk = '0;
  logic                  lnk_rst_n = 1'b0;
  logic [LINKS-1:0]      rx_valid = '0;
  logic [63:0]           rx_data = '0;
  logic                  pclk = 1'b0;
  logic                  presetn = 1'b0;
  logic [15:0]           apb_paddr = '0;
  logic                  apb_psel = 1'b0;
  logic                  apb_penable = 1'b0;
  logic                  apb_pwrite = 1'b0;
  logic [31:0]           apb_pwdata = '0;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic [OUTPUTS-1:0]    arr_credit = '0;
  logic [OUTPUTS-1:0][1:0]   arr_valid;
  logic [OUTPUTS-1:0][1:0]   arr_eoe;
  logic [OUTPUTS-1:0][127:0] arr_data;
  logic                  arr_clk;
  logic                  arr_phase;
  logic                  arr_ready;
  logic [55:0]           scan_out;

  sainfoin_hd dut (
    .clk_fast(clk_fast),
    .rst_n(rst_n),
    .lnk_clk0(lnk_clk[0]), .lnk_rst_n0(lnk_rst_n), .rx0_valid(rx_valid[0]), .rx0_data(rx_data),
    .lnk_clk1(lnk_clk[1]), .lnk_rst_n1(lnk_rst_n), .rx1_valid(rx_valid[1]), .rx1_data(rx_data),
    .lnk_clk2(lnk_clk[2]), .lnk_rst_n2(lnk_rst_n), .rx2_valid(rx_valid[2]), .rx2_data(rx_data),
    .lnk_clk3(lnk_clk[3]), .lnk_rst_n3(lnk_rst_n), .rx3_valid(rx_valid[3]), .rx3_data(rx_data),
    .lnk_clk4(lnk_clk[4]), .lnk_rst_n4(lnk_rst_n), .rx4_valid(rx_valid[4]), .rx4_data(rx_data),
    .lnk_clk5(lnk_clk[5]), .lnk_rst_n5(lnk_rst_n), .rx5_valid(rx_valid[5]), .rx5_data(rx_data),
    .lnk_clk6(lnk_clk[6]), .lnk_rst_n6(lnk_rst_n), .rx6_valid(rx_valid[6]), .rx6_data(rx_data),
    .lnk_clk7(lnk_clk[7]), .lnk_rst_n7(lnk_rst_n), .rx7_valid(rx_valid[7]), .rx7_data(rx_data),
    .arr0_valid(arr_valid[0]), .arr0_eoe(arr_eoe[0]), .arr0_data(arr_data[0]), .arr0_credit(arr_credit[0]),
    .arr1_valid(arr_valid[1]), .arr1_eoe(arr_eoe[1]), .arr1_data(arr_data[1]), .arr1_credit(arr_credit[1]),
    .arr2_valid(arr_valid[2]), .arr2_eoe(arr_eoe[2]), .arr2_data(arr_data[2]), .arr2_credit(arr_credit[2]),
    .arr3_valid(arr_valid[3]), .arr3_eoe(arr_eoe[3]), .arr3_data(arr_data[3]), .arr3_credit(arr_credit[3]),
    .arr4_valid(arr_valid[4]), .arr4_eoe(arr_eoe[4]), .arr4_data(arr_data[4]), .arr4_credit(arr_credit[4]),
    .arr5_valid(arr_valid[5]), .arr5_eoe(arr_eoe[5]), .arr5_data(arr_data[5]), .arr5_credit(arr_credit[5]),
    .arr6_valid(arr_valid[6]), .arr6_eoe(arr_eoe[6]), .arr6_data(arr_data[6]), .arr6_credit(arr_credit[6]),
    .arr7_valid(arr_valid[7]), .arr7_eoe(arr_eoe[7]), .arr7_data(arr_data[7]), .arr7_credit(arr_credit[7]),
    .arr_clk(arr_clk),
    .arr_phase(arr_phase),
    .arr_ready(arr_ready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clocks
  always begin
    #444 clk_fast = 1'b1;
    #445 clk_fast = 1'b0;
  end

  always begin
    #5000 pclk = ~pclk;
  end

  for (genvar k = 0; k < LINKS; k++) begin : g_link_clock
    initial begin
      #(300 * k);
      forever begin
        #1600 lnk_clk[k] = ~lnk_clk[k];
      end
    end
  end

  // probes: FIFO output register load and reorder SRAM write
  logic [LINKS-1:0]          fifo_load;
  logic [OUTPUTS-1:0]        ram_write;
  logic [OUTPUTS-1:0][63:0]  ram_wdata;

  assign fifo_load[0] = dut.u_part0.g_lane[0].u_lane.u_fifo.out_valid && !dut.u_part0.g_lane[0].u_lane.u_fifo.out_discard;
  assign fifo_load[1] = dut.u_part0.g_lane[1].u_lane.u_fifo.out_valid && !dut.u_part0.g_lane[1].u_lane.u_fifo.out_discard;
  assign fifo_load[2] = dut.u_part1.g_lane[0].u_lane.u_fifo.out_valid && !dut.u_part1.g_lane[0].u_lane.u_fifo.out_discard;
  assign fifo_load[3] = dut.u_part1.g_lane[1].u_lane.u_fifo.out_valid && !dut.u_part1.g_lane[1].u_lane.u_fifo.out_discard;
  assign fifo_load[4] = dut.u_part2.g_lane[0].u_lane.u_fifo.out_valid && !dut.u_part2.g_lane[0].u_lane.u_fifo.out_discard;
  assign fifo_load[5] = dut.u_part2.g_lane[1].u_lane.u_fifo.out_valid && !dut.u_part2.g_lane[1].u_lane.u_fifo.out_discard;
  assign fifo_load[6] = dut.u_part3.g_lane[0].u_lane.u_fifo.out_valid && !dut.u_part3.g_lane[0].u_lane.u_fifo.out_discard;
  assign fifo_load[7] = dut.u_part3.g_lane[1].u_lane.u_fifo.out_valid && !dut.u_part3.g_lane[1].u_lane.u_fifo.out_discard;

  assign ram_write[0] = dut.u_rob0.u_ram.write;
  assign ram_write[1] = dut.u_rob1.u_ram.write;
  assign ram_write[2] = dut.u_rob2.u_ram.write;
  assign ram_write[3] = dut.u_rob3.u_ram.write;
  assign ram_write[4] = dut.u_rob4.u_ram.write;
  assign ram_write[5] = dut.u_rob5.u_ram.write;
  assign ram_write[6] = dut.u_rob6.u_ram.write;
  assign ram_write[7] = dut.u_rob7.u_ram.write;

  assign ram_wdata[0] = dut.u_rob0.u_ram.wdata;
  assign ram_wdata[1] = dut.u_rob1.u_ram.wdata;
  assign ram_wdata[2] = dut.u_rob2.u_ram.wdata;
  assign ram_wdata[3] = dut.u_rob3.u_ram.wdata;
  assign ram_wdata[4] = dut.u_rob4.u_ram.wdata;
  assign ram_wdata[5] = dut.u_rob5.u_ram.wdata;
  assign ram_wdata[6] = dut.u_rob6.u_ram.wdata;
  assign ram_wdata[7] = dut.u_rob7.u_ram.wdata;

  // cycle count
  // Probes are sampled on the falling edge, so a register seen there was
  // loaded on the rising edge just counted, and a write enable seen there
  // takes effect on the next rising edge.
  int cycle = 0;
  int load_cycle [LINKS];
  int loads [LINKS];
  int writes = 0;
  int faults = 0;

  always @(posedge clk_fast) begin
    cycle <= cycle + 1;
  end

  initial begin
    for (int k = 0; k < LINKS; k++) begin
      load_cycle[k] = -1;
      loads[k] = 0;
    end
  end

  // The FIFO output register is on clk_div2 and holds a word for two clk_fast
  // cycles, so it is sampled on the falling edge of clk_div2 alone.
  always @(negedge dut.clk_div2) begin
    for (int k = 0; k < LINKS; k++) begin
      if (fifo_load[k]) begin
        load_cycle[k] = cycle;
        loads[k]++;
      end
    end
  end

  always @(negedge clk_fast) begin
    int link;
    string copy;
    for (int j = 0; j < OUTPUTS; j++) begin
      if (ram_write[j]) begin
        link = int'(ram_wdata[j][63:52] - START);
        copy = (ram_wdata[j][15:0] == CELLS_A) ? "A" : (ram_wdata[j][15:0] == CELLS_B) ? "B" : "?";
        writes++;
        if (link < 0 || link >= LINKS || copy == "?" || load_cycle[link] < 0) begin
          $display("FAULT unexpected write on output %0d: 0x%016h", j, ram_wdata[j]);
          faults++;
        end else begin
          $display("LATENCY link %0d output %0d copy %s cycles %0d", link, j, copy, cycle + 1 - load_cycle[link]);
        end
      end
    end
  end

  // APB master
  task automatic apb_write(logic [15:0] address, logic [31:0] data);
    int waited = 0;
    @(posedge pclk);
    #1000;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1000;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      $display("FAULT APB write of 0x%08h to 0x%04h: pready %b pslverr %b", data, address, apb_pready, apb_pslverr);
      faults++;
    end
    #1000;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic logic [63:0] hit_word(int link);
    logic [11:0] stamp;
    stamp = START + 12'(link);
    return {2'b01, stamp, 4'd0, BIN_ENTRY, 16'd0, 14'd0};
  endfunction

  // sequence
  initial begin
    logic [63:0] entry;

    #50000;
    rst_n = 1'b1;
    lnk_rst_n = 1'b1;
    presetn = 1'b1;
    #100000;

    // route A and route B both reach all eight outputs
    entry = {8'd0, CELLS_B, 8'hFF, 8'd0, CELLS_A, 8'hFF};
    for (int k = 0; k < LINKS; k++) begin
      apb_write(16'h4000 + 16'(k) * 16'h0800 + BIN_ENTRY * 16'd8, entry[31:0]);
      apb_write(16'h4000 + 16'(k) * 16'h0800 + BIN_ENTRY * 16'd8 + 16'd4, entry[63:32]);
    end
    apb_write(16'h0008, 32'h0000_00FF);
    apb_write(16'h000C, 32'(START));
    apb_write(16'h0004, 32'h0000_0001);
    #200000;

    // one link at a time, so that no two copies meet
    for (int k = 0; k < LINKS; k++) begin
      @(posedge lnk_clk[k]);
      #100;
      rx_data = hit_word(k);
      rx_valid[k] = 1'b1;
      @(posedge lnk_clk[k]);
      #100;
      rx_valid[k] = 1'b0;
      repeat (SETTLE_CYCLES) @(posedge clk_fast);
    end

    for (int k = 0; k < LINKS; k++) begin
      if (loads[k] != 1) begin
        $display("FAULT link %0d: FIFO output register loaded %0d words", k, loads[k]);
        faults++;
      end
    end
    $display("SUMMARY writes %0d faults %0d", writes, faults);
    $finish;
  end

endmodule

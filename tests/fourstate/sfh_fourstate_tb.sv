// Reset from an unknown start on the whole top, four-state
`timescale 1ps / 1ps

module sfh_fourstate_tb;

  localparam int LINKS = 8;
  localparam int OUTPUTS = 8;
  localparam int CHAINS = 58;
  localparam int RESET_CYCLES = 200;
  localparam int SETTLE_CYCLES = 80;
  localparam int WATCH_CYCLES = 800;

  // scan pins are unknown unless +scan_zero is given
  logic              scan_zero;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic                      clk_fast = 1'b0;
  logic                      pclk = 1'b0;
  logic [LINKS-1:0]          lnk_clk = '0;
  logic                      rst_n = 1'b0;
  logic                      presetn = 1'b0;
  logic                      lnk_rst_n = 1'b0;
  logic [LINKS-1:0]          rx_valid = '0;
  logic [63:0]               rx_data = 'x;
  logic [OUTPUTS-1:0]        arr_credit = '0;
  logic [15:0]               apb_paddr = 'x;
  logic                      apb_pwrite = 1'bx;
  logic [31:0]               apb_pwdata = 'x;
  logic [31:0]               apb_prdata;
  logic                      apb_pready;
  logic                      apb_pslverr;
  logic [OUTPUTS-1:0][1:0]   arr_valid;
  logic [OUTPUTS-1:0][1:0]   arr_eoe;
  logic [OUTPUTS-1:0][127:0] arr_data;
  logic                      arr_clk;
  logic                      arr_phase;
  logic                      arr_ready;

  initial begin
    scan_zero = $test$plusargs("scan_zero");
    test_mode = scan_zero ? 1'b0 : 1'bx;
    scan_en = scan_zero ? 1'b0 : 1'bx;
    scan_in = scan_zero ? '0 : 'x;
  end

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
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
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

  // control outputs, by name
  localparam int CONTROLS = 4 + 2 * OUTPUTS + 1;
  string          control_name [CONTROLS];
  logic [1:0]     control_value [CONTROLS];
  int             unknown_count [CONTROLS];
  logic [1:0]     unknown_value [CONTROLS];
  time            unknown_time [CONTROLS];
  logic           watching = 1'b0;

  always_comb begin
    control_value[0] = {1'b0, apb_pready};
    control_value[1] = {1'b0, apb_pslverr};
    control_value[2] = {1'b0, arr_phase};
    control_value[3] = {1'b0, arr_ready};
    for (int j = 0; j < OUTPUTS; j++) begin
      control_value[4 + j] = arr_valid[j];
      control_value[4 + OUTPUTS + j] = arr_eoe[j];
    end
    control_value[4 + 2 * OUTPUTS] = {1'b0, arr_clk};
  end

  initial begin
    control_name[0] = "apb_pready";
    control_name[1] = "apb_pslverr";
    control_name[2] = "arr_phase";
    control_name[3] = "arr_ready";
    for (int j = 0; j < OUTPUTS; j++) begin
      control_name[4 + j] = $sformatf("arr%0d_valid", j);
      control_name[4 + OUTPUTS + j] = $sformatf("arr%0d_eoe", j);
    end
    control_name[4 + 2 * OUTPUTS] = "arr_clk";
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_count[i] = 0;
    end
  end

  // Outputs are sampled a quarter period after both clk_fast edges, so that
  // arr_clk is seen high as well as low.
  always @(clk_fast) begin
    #200;
    if (watching) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control_value[i])) begin
          if (unknown_count[i] == 0) begin
            unknown_time[i] = $time;
            unknown_value[i] = control_value[i];
          end
          unknown_count[i]++;
        end
      end
    end
  end

  // sequence
  initial begin
    int unknown_outputs;

    #1;
    unknown_outputs = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_outputs += int'($isunknown(control_value[i]));
    end
    $display("START unknown %0d", unknown_outputs);

    repeat (RESET_CYCLES) @(posedge clk_fast);
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    lnk_rst_n = 1'b1;
    $display("RELEASE %0t", $time);

    repeat (SETTLE_CYCLES) @(posedge clk_fast);
    watching = 1'b1;
    $display("WATCH %0t %0d", $time, WATCH_CYCLES);
    repeat (WATCH_CYCLES) @(posedge clk_fast);
    #300;
    watching = 1'b0;

    unknown_outputs = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] > 0) begin
        $display("OUTPUT %s unknown %0d first %0t as %b", control_name[i], unknown_count[i], unknown_time[i], unknown_value[i]);
        unknown_outputs++;
      end else begin
        $display("OUTPUT %s known %b", control_name[i], control_value[i]);
      end
    end
    $display("DATA apb_prdata %s", $isunknown(apb_prdata) ? "unknown" : "known");
    $display("DATA scan_out %s", $isunknown(scan_out) ? "unknown" : "known");
    for (int j = 0; j < OUTPUTS; j++) begin
      $display("DATA arr%0d_data %s", j, $isunknown(arr_data[j]) ? "unknown" : "known");
    end
    $display("SUMMARY scan %s outputs %0d unknown %0d", scan_zero ? "zero" : "unknown", CONTROLS, unknown_outputs);
    $finish;
  end

endmodule

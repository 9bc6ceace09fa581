// Register engine: the clk_div4 half of the APB handshake and the register map.
// A request level from the APB slave is synchronised, its held address and data
// are captured, and the access runs through a fixed pipeline: decode and commit,
// one cycle for the partition, table or counter read to arrive, then the answer.
// The acknowledge level stays up until the request falls, and a request that
// falls before its answer is dropped.
module sfh_regs (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    request,
  input  logic [15:0]             request_addr,
  input  logic                    request_write,
  input  logic [31:0]             request_wdata,
  output logic                    acknowledge,
  output logic [31:0]             response_rdata,
  output logic                    response_error,
  output logic                    run,
  output logic [11:0]             start_stamp,
  output logic [7:0]              link_en,
  output logic [5:0]              cfg_addr,
  output logic [3:0]              cfg_wr,
  output logic [3:0]              cfg_rd,
  output logic [31:0]             cfg_wdata,
  input  logic [3:0][31:0]        cfg_rdata,
  output logic [7:0][7:0]         counter_clear,
  input  logic [7:0][7:0][31:0]   counters,
  input  logic [7:0]              stall,
  output logic [7:0]              table_enable,
  output logic                    table_write,
  output logic [7:0]              table_addr,
  output logic [63:0]             table_wdata,
  input  logic [7:0][63:0]        table_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5346_4844;

  // word index of the global registers
  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_CTRL = 6'd1;
  localparam logic [5:0] WORD_LINK_EN = 6'd2;
  localparam logic [5:0] WORD_START_STAMP = 6'd3;
  localparam logic [5:0] WORD_STATUS = 6'd4;

  // offset index of BIN among the link registers
  localparam logic [2:0] LINK_BIN = 3'd7;

  typedef enum logic [2:0] {
    WAIT_IDLE,
    IDLE,
    DECODE,
    FETCH,
    ANSWER,
    HOLD
  } state_t;

  logic          request_sync;
  state_t        state_q;
  logic [15:0]   addr_q;
  logic          write_q;
  logic [31:0]   wdata_q;
  logic          error_q;
  logic          acknowledge_q;
  logic [31:0]   rdata_q;
  logic          run_q;
  logic [11:0]   start_stamp_q;
  logic [7:0]    link_en_q;
  logic [31:0]   staging_q;
  logic [7:0]    stall_q;
  logic [3:0]    cfg_wr_q;
  logic [3:0]    cfg_rd_q;
  logic [7:0][7:0] counter_clear_q;
  logic [7:0]    table_enable_q;
  logic [7:0][31:0] counter_stage_q;

  logic          aligned;
  logic          global_hit;
  logic          link_hit;
  logic          output_hit;
  logic          table_hit;
  logic [5:0]    word;
  logic [1:0]    partition;
  logic [2:0]    output_index;
  logic [2:0]    counter_index;
  logic [2:0]    table_index;
  logic          high_half;
  logic          stopped_only;
  logic          refused;
  logic          commit;
  logic [31:0]   global_value;
  logic [31:0]   read_value;

  sfh_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  // address decode
  assign aligned = addr_q[1:0] == 2'b00;
  assign global_hit = aligned && addr_q[15:8] == 8'h00;
  assign link_hit = aligned && addr_q[15:8] == 8'h01;
  assign output_hit = aligned && addr_q[15:8] == 8'h02;
  assign table_hit = aligned && addr_q[15:14] == 2'b01;
  assign word = addr_q[7:2];
  assign partition = addr_q[7:6];
  assign output_index = addr_q[7:5];
  assign counter_index = addr_q[4:2];
  assign table_index = addr_q[13:11];
  assign high_half = addr_q[2];

  // access rules
  assign stopped_only = (global_hit && (word == WORD_LINK_EN || word == WORD_START_STAMP))
                     || (link_hit && counter_index == LINK_BIN);
  assign refused = run_q && (table_hit || (write_q && stopped_only));
  assign commit = state_q == DECODE && request_sync && !refused;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= WAIT_IDLE;
      acknowledge_q <= 1'b0;
    end else begin
      case (state_q)
        WAIT_IDLE: begin
          if (!request_sync) begin
            state_q <= IDLE;
          end
        end

        IDLE: begin
          if (request_sync) begin
            state_q <= DECODE;
          end
        end

        DECODE: begin
          state_q <= request_sync ? FETCH : IDLE;
        end

        FETCH: begin
          state_q <= request_sync ? ANSWER : IDLE;
        end

        ANSWER: begin
          acknowledge_q <= request_sync;
          state_q <= request_sync ? HOLD : IDLE;
        end

        default: begin
          if (!request_sync) begin
            acknowledge_q <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // The request payload is stable from before the request level rises, so it
  // is taken on the edge that sees the synchronised request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addr_q <= '0;
      write_q <= 1'b0;
      wdata_q <= '0;
    end else if (state_q == IDLE && request_sync) begin
      addr_q <= request_addr;
      write_q <= request_write;
      wdata_q <= request_wdata;
    end
  end

  // global registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      link_en_q <= '0;
      start_stamp_q <= '0;
      staging_q <= '0;
    end else if (commit && write_q) begin
      if (global_hit && word == WORD_CTRL) begin
        run_q <= wdata_q[0];
      end
      if (global_hit && word == WORD_LINK_EN) begin
        link_en_q <= wdata_q[7:0];
      end
      if (global_hit && word == WORD_START_STAMP) begin
        start_stamp_q <= wdata_q[11:0];
      end
      if (table_hit && !high_half) begin
        staging_q <= wdata_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= '0;
    end else begin
      stall_q <= stall;
    end
  end

  // one-cycle strobes to partitions, counters and tables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_wr_q <= '0;
      cfg_rd_q <= '0;
      counter_clear_q <= '0;
      table_enable_q <= '0;
      table_write <= 1'b0;
    end else begin
      cfg_wr_q <= (commit && link_hit && write_q) ? (4'd1 << partition) : '0;
      cfg_rd_q <= (commit && link_hit && !write_q) ? (4'd1 << partition) : '0;
      counter_clear_q <= (commit && output_hit && write_q) ? (64'd1 << addr_q[7:2]) : '0;
      table_enable_q <= (commit && table_hit && (!write_q || high_half)) ? (8'd1 << table_index) : '0;
      table_write <= write_q;
    end
  end

  // The counter mux is split in two registered steps: 8:1 within each output
  // first, because the counters run on clk_fast and reach this register in one
  // clk_fast period, then 8:1 across outputs on clk_div4.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      counter_stage_q[j] <= counters[j][counter_index];
    end
  end

  // read data
  always_comb begin
    case (word)
      WORD_ID: global_value = ID_VALUE;
      WORD_CTRL: global_value = {31'd0, run_q};
      WORD_LINK_EN: global_value = {24'd0, link_en_q};
      WORD_START_STAMP: global_value = {20'd0, start_stamp_q};
      WORD_STATUS: global_value = {23'd0, run_q, stall_q};
      default: global_value = '0;
    endcase
  end

  always_comb begin
    if (error_q || write_q) begin
      read_value = '0;
    end else if (global_hit) begin
      read_value = global_value;
    end else if (link_hit) begin
      read_value = cfg_rdata[partition];
    end else if (output_hit) begin
      read_value = counter_stage_q[output_index];
    end else if (table_hit && high_half) begin
      read_value = table_rdata[table_index][63:32];
    end else if (table_hit) begin
      read_value = table_rdata[table_index][31:0];
    end else begin
      read_value = '0;
    end
  end

  // The response has no core reset. A core reset can clear the acknowledge
  // after the APB side has seen it, and the APB side then still takes the
  // response it was raised for.
  always_ff @(posedge clk) begin
    if (rst_n && state_q == DECODE) begin
      error_q <= refused;
    end
    if (rst_n && state_q == ANSWER) begin
      rdata_q <= read_value;
    end
  end

  assign acknowledge = acknowledge_q;
  assign response_rdata = rdata_q;
  assign response_error = error_q;

  assign run = run_q;
  assign start_stamp = start_stamp_q;
  assign link_en = link_en_q;

  assign cfg_addr = {2'b00, addr_q[5], addr_q[4:2]};
  assign cfg_wr = cfg_wr_q;
  assign cfg_rd = cfg_rd_q;
  assign cfg_wdata = wdata_q;

  assign counter_clear = counter_clear_q;

  assign table_enable = table_enable_q;
  assign table_addr = addr_q[10:3];
  assign table_wdata = {wdata_q, staging_q};

endmodule

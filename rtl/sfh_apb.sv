// APB slave and the pclk half of the register handshake.
// An access raises a request level towards the register engine, with address,
// direction and write data held in registers until the acknowledge level comes
// back through a synchroniser. The slave then drops the request and answers in
// the access phase. While the core is in reset it answers PSLVERR at once.
module sfh_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_rst_n,
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic [15:0] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    RESPOND,
    DONE
  } state_t;

  logic   apb_rst_n;
  logic   core_reset_held_n;
  logic   core_ready;
  logic   ack_sync;
  state_t state_q;
  logic   request_q;
  logic   pready_q;
  logic   pslverr_q;
  logic   [31:0] prdata_q;
  logic   [15:0] addr_q;
  logic   write_q;
  logic   [31:0] wdata_q;

  // APB reset
  sfh_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .rst_in_n(presetn),
    .rst_out_n(apb_rst_n)
  );

  // A core reset can be shorter than a pclk cycle. The reset synchroniser
  // stretches it over at least two pclk edges, and the level synchroniser after
  // it takes the asynchronous assertion off the state machine.
  sfh_reset_sync u_core_reset_stretch (
    .clk(pclk),
    .rst_in_n(core_rst_n),
    .rst_out_n(core_reset_held_n)
  );

  sfh_sync u_core_ready_sync (
    .clk(pclk),
    .d(core_reset_held_n),
    .q(core_ready)
  );

  sfh_sync u_ack_sync (
    .clk(pclk),
    .d(acknowledge),
    .q(ack_sync)
  );

  // handshake and response
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      state_q <= IDLE;
      request_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (psel && !core_ready) begin
            pslverr_q <= 1'b1;
            prdata_q <= '0;
            state_q <= RESPOND;
          end else if (psel && !ack_sync) begin
            request_q <= 1'b1;
            state_q <= WAIT_ACK;
          end
        end

        // A core reset while waiting means no acknowledge will come for this
        // request, so it ends with PSLVERR.
        WAIT_ACK: begin
          if (!core_ready) begin
            request_q <= 1'b0;
            pslverr_q <= 1'b1;
            prdata_q <= '0;
            state_q <= RESPOND;
          end else if (ack_sync) begin
            request_q <= 1'b0;
            pslverr_q <= response_error;
            prdata_q <= response_rdata;
            state_q <= RESPOND;
          end
        end

        RESPOND: begin
          if (psel && penable) begin
            pready_q <= 1'b1;
            state_q <= DONE;
          end
        end

        default: begin
          pready_q <= 1'b0;
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Request payload. It has no reset and loads only on the edge that raises
  // the request, because the engine can still see a request for a few
  // clk_div4 edges after presetn has dropped it, and must then read the
  // payload it was raised with.
  logic raise_request;

  assign raise_request = apb_rst_n && state_q == IDLE && psel && core_ready && !ack_sync;

  always_ff @(posedge pclk) begin
    if (raise_request) begin
      addr_q <= paddr;
      write_q <= pwrite;
      wdata_q <= pwdata;
    end
  end

  assign request = request_q;
  assign request_addr = addr_q;
  assign request_write = write_q;
  assign request_wdata = wdata_q;

  assign prdata = prdata_q;
  assign pready = pready_q;
  assign pslverr = pslverr_q;

endmodule

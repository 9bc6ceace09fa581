// One link's lane, from the link FIFO to the last ingress stage. Between the
// FIFO read and the pair buffer nothing stalls, so the FIFO issues a word
// only when the buffer has room for it and for every word still in the
// pipeline. The lookup SRAM at the top is read between the address register
// and the data register, and the word's fields wait in a register meanwhile.
module sfh_lane #(
  parameter int FIFO_DEPTH = 16
) (
  input  logic        clk_fast,
  input  logic        clk_div2,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_fast_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        rst_div2_n,
  input  logic        test_enable,

  input  logic        lnk_clk,
  input  logic        lnk_rst_n,
  input  logic        rx_valid,
  // bits 13:0 of a link word are never stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] rx_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        lnk_core_rst_n,
  output logic        overflow,

  input  logic        run,
  input  logic        run_start,
  input  logic [11:0] start_stamp,
  input  logic        link_enable,
  input  logic [19:0] bin_config,

  output logic        lut_req,
  output logic [7:0]  lut_addr,
  input  logic [63:0] lut_rdata,

  output logic        out_valid,
  output logic        out_kind,
  output logic [7:0]  out_mask,
  output logic [63:0] out_data,
  input  logic        credit_return,

  output logic        count_hit,
  output logic        count_eoe,
  output logic        count_malformed,
  output logic        count_stamp_error,
  output logic        count_no_route,
  output logic        count_discarded
);

  // link resets
  logic lnk_link_rst_n;
  logic div2_link_rst_n;
  logic write_rst_n;
  logic read_rst_n;

  sfh_reset_sync u_link_reset_lnk (
    .clk       (lnk_clk),
    .rst_in_n  (lnk_rst_n),
    .rst_out_n (lnk_link_rst_n)
  );

  sfh_reset_sync u_core_reset_lnk (
    .clk       (lnk_clk),
    .rst_in_n  (rst_fast_n),
    .rst_out_n (lnk_core_rst_n)
  );

  sfh_reset_sync u_link_reset_div2 (
    .clk       (clk_div2),
    .rst_in_n  (lnk_rst_n),
    .rst_out_n (div2_link_rst_n)
  );

  // The read side leaves reset only once it has seen the write pointer at its
  // start, because that pointer has a synchronous reset and is cleared only by
  // a lnk_clk edge. The sample it judges is taken two clk_div2 edges after the
  // reset inputs are released, so it cannot predate the reset.
  logic reset_released;
  logic reset_seen;
  logic write_cleared;
  logic write_at_start;

  assign reset_released = div2_link_rst_n && rst_div2_n;

  always_ff @(posedge clk_div2) begin
    if (!reset_released) begin
      reset_seen <= 1'b0;
      write_cleared <= 1'b0;
    end else begin
      reset_seen <= 1'b1;
      if (reset_seen && write_at_start) begin
        write_cleared <= 1'b1;
      end
    end
  end

  assign read_rst_n = reset_released && write_cleared;

  // The write side waits for the read side, so that the link takes no word
  // while either side of its FIFO is in reset. Its synchroniser is cleared by
  // the write side's own resets, so a read_ready from before the reset cannot
  // release it.
  logic read_ready;
  /* verilator lint_off SYNCASYNCNET */
  logic write_hold_n;
  /* verilator lint_on SYNCASYNCNET */
  logic read_ready_stage;
  logic read_ready_lnk;

  always_ff @(posedge clk_div2) begin
    read_ready <= read_rst_n;
  end

  assign write_hold_n = lnk_link_rst_n && lnk_core_rst_n;

  always_ff @(posedge lnk_clk or negedge write_hold_n) begin
    if (!write_hold_n) begin
      read_ready_stage <= 1'b0;
      read_ready_lnk <= 1'b0;
    end else begin
      read_ready_stage <= read_ready;
      read_ready_lnk <= read_ready_stage;
    end
  end

  assign write_rst_n = write_hold_n && read_ready_lnk;

  // link FIFO
  logic        active;
  logic        room;
  logic        fifo_valid;
  logic        fifo_discard;
  logic [50:0] fifo_word;
  logic [11:0] fifo_next_stamp;

  assign active = run && link_enable;

  sfh_link_fifo #(.DEPTH(FIFO_DEPTH)) u_fifo (
    .wr_clk      (lnk_clk),
    .wr_rst_n    (write_rst_n),
    .test_enable (test_enable),
    .wr_valid    (rx_valid),
    .wr_data     (rx_data[63:14]),
    .overflow    (overflow),
    .rd_clk      (clk_div2),
    .rd_rst_n    (read_rst_n),
    .active      (active),
    .room        (room),
    .out_valid   (fifo_valid),
    .out_discard (fifo_discard),
    .out_word    (fifo_word),
    .next_stamp  (fifo_next_stamp),
    .write_at_start (write_at_start)
  );

  // stamp check
  logic        checked_valid;
  logic        checked_kind;
  logic [47:0] checked_info;

  sfh_stamp_check u_stamp_check (
    .clk               (clk_div2),
    .rst_n             (read_rst_n),
    .active            (active),
    .run_start         (run_start),
    .start_stamp       (start_stamp),
    .in_valid          (fifo_valid),
    .in_discard        (fifo_discard),
    .in_word           (fifo_word),
    .next_stamp        (fifo_next_stamp),
    .out_valid         (checked_valid),
    .out_kind          (checked_kind),
    .out_info          (checked_info),
    .count_hit         (count_hit),
    .count_eoe         (count_eoe),
    .count_malformed   (count_malformed),
    .count_stamp_error (count_stamp_error),
    .count_discarded   (count_discarded)
  );

  // lookup address
  logic        address_valid;
  logic        address_kind;
  logic [47:0] address_info;

  sfh_binning u_binning (
    .clk        (clk_div2),
    .rst_n      (rst_div2_n),
    .bin_config (bin_config),
    .in_valid   (checked_valid),
    .in_kind    (checked_kind),
    .in_info    (checked_info),
    .lut_req    (lut_req),
    .lut_addr   (lut_addr),
    .out_valid  (address_valid),
    .out_kind   (address_kind),
    .out_info   (address_info)
  );

  // lookup read and data registers
  logic        read_valid;
  logic        read_kind;
  logic [47:0] read_info;
  logic        data_valid;
  logic        data_kind;
  logic [47:0] data_info;
  logic [63:0] data_entry;

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      read_valid <= 1'b0;
      read_kind <= 1'b0;
      read_info <= '0;
      data_valid <= 1'b0;
      data_kind <= 1'b0;
      data_info <= '0;
      data_entry <= '0;
    end else begin
      read_valid <= address_valid;
      read_kind <= address_kind;
      read_info <= address_info;
      data_valid <= read_valid;
      data_kind <= read_kind;
      data_info <= read_info;
      data_entry <= lut_rdata;
    end
  end

  // replicator
  logic        buffer_write;
  logic [97:0] buffer_entry;
  logic        entry_kind;
  logic        entry_second;
  logic [63:0] entry_data;
  logic [7:0]  entry_mask;
  logic [15:0] entry_second_cells;
  logic [7:0]  entry_second_mask;

  sfh_replicator u_replicator (
    .in_valid           (data_valid),
    .in_kind            (data_kind),
    .in_info            (data_info),
    .in_entry           (data_entry),
    .write              (buffer_write),
    .entry_kind         (entry_kind),
    .entry_second       (entry_second),
    .entry_data         (entry_data),
    .entry_mask         (entry_mask),
    .entry_second_cells (entry_second_cells),
    .entry_second_mask  (entry_second_mask),
    .count_no_route     (count_no_route)
  );

  assign buffer_entry = {entry_kind, entry_second, entry_data, entry_mask, entry_second_cells, entry_second_mask};

  // issue against free buffer space
  logic [2:0] occupancy;
  logic [2:0] in_flight;
  logic       fifo_in_flight;

  assign fifo_in_flight = fifo_valid && !fifo_discard;
  assign in_flight = 3'(fifo_in_flight) + 3'(checked_valid) + 3'(address_valid) + 3'(read_valid) + 3'(data_valid);
  assign room = (4'(occupancy) + 4'(in_flight)) < 4'd5;

  // pair buffer and last stage
  logic        head_available;
  logic [97:0] head_entry;
  logic        head_pop;

  sfh_pair_buffer u_pair_buffer (
    .clk_write   (clk_div2),
    .rst_write_n (rst_div2_n),
    .test_enable (test_enable),
    .write       (buffer_write),
    .write_entry (buffer_entry),
    .occupancy   (occupancy),
    .clk_read    (clk_fast),
    .rst_read_n  (rst_fast_n),
    .pop         (head_pop),
    .available   (head_available),
    .head_entry  (head_entry)
  );

  sfh_last_stage #(.CREDITS(2)) u_last_stage (
    .clk           (clk_fast),
    .rst_n         (rst_fast_n),
    .available     (head_available),
    .head_entry    (head_entry),
    .pop           (head_pop),
    .out_valid     (out_valid),
    .out_kind      (out_kind),
    .out_mask      (out_mask),
    .out_data      (out_data),
    .credit_return (credit_return)
  );

endmodule

// Link FIFO: words written on the link clock, read into the FIFO output
// register on clk_div2. The pointers run over 2 * DEPTH positions and cross
// as Gray codes. For a depth that is not a power of two the Gray code is
// taken from the middle of a power-of-two sequence, where it stays cyclic.
// Each word of storage has its own clock gate, open in reset and for the
// write into that word, so a word is clocked only when it loads.
module sfh_link_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        test_enable,
  input  logic        wr_valid,
  input  logic [49:0] wr_data,
  output logic        overflow,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        active,
  input  logic        room,
  output logic        out_valid,
  output logic        out_discard,
  output logic [50:0] out_word,
  output logic [11:0] next_stamp,
  output logic        write_at_start
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int POINTER_W = INDEX_W + 1;
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(2 * DEPTH - 1);
  localparam logic [POINTER_W-1:0] BIAS = POINTER_W'((1 << INDEX_W) - DEPTH);
  localparam logic [POINTER_W-1:0] SPAN = POINTER_W'(DEPTH);

  function automatic logic [POINTER_W-1:0] to_gray(input logic [POINTER_W-1:0] position);
    logic [POINTER_W-1:0] biased;
    biased = position + BIAS;
    return biased ^ (biased >> 1);
  endfunction

  function automatic logic [POINTER_W-1:0] from_gray(input logic [POINTER_W-1:0] gray);
    logic [POINTER_W-1:0] biased;
    biased[POINTER_W-1] = gray[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      biased[i] = biased[i+1] ^ gray[i];
    end
    return biased - BIAS;
  endfunction

  function automatic logic [POINTER_W-1:0] step(input logic [POINTER_W-1:0] position);
    return (position == LAST) ? '0 : position + 1'b1;
  endfunction

  function automatic logic [INDEX_W-1:0] next_slot(input logic [INDEX_W-1:0] slot);
    return (slot == INDEX_W'(DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  logic [50:0]          memory [DEPTH];
  logic [POINTER_W-1:0] read_gray;

  // write side
  logic [POINTER_W-1:0] write_position;
  logic [INDEX_W-1:0]   write_slot;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] read_gray_sync;
  logic [POINTER_W-1:0] read_position_seen;
  logic [POINTER_W-1:0] write_distance;
  logic                 full;
  logic                 lost;
  logic                 write;

  sfh_sync #(.WIDTH(POINTER_W)) u_read_gray_sync (
    .clk (wr_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  assign read_position_seen = from_gray(read_gray_sync);
  assign write_distance = write_position - read_position_seen;
  assign full = (write_distance == SPAN) || (write_distance == POINTER_W'(-DEPTH));
  assign write = wr_valid && !full;
  assign overflow = wr_rst_n && wr_valid && full;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_position <= '0;
      write_slot <= '0;
      write_gray <= to_gray('0);
      lost <= 1'b0;
    end else begin
      if (write) begin
        write_position <= step(write_position);
        write_slot <= next_slot(write_slot);
        write_gray <= to_gray(step(write_position));
      end
      if (write) begin
        lost <= 1'b0;
      end else if (overflow) begin
        lost <= 1'b1;
      end
    end
  end

  // storage, one gated clock a word
  logic [DEPTH-1:0] word_enable;
  logic [DEPTH-1:0] word_clk;
  logic [50:0]      word_data;

  assign word_data = wr_rst_n ? {lost, wr_data} : '0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    assign word_enable[i] = !wr_rst_n || (write && (write_slot == INDEX_W'(i)));

    sfh_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (word_enable[i]),
      .test_enable (test_enable),
      .gclk        (word_clk[i])
    );

    logic [50:0] word;

    always_ff @(posedge word_clk[i]) begin
      word <= word_data;
    end

    assign memory[i] = word;
  end

  // read side
  logic [POINTER_W-1:0] read_position;
  logic [INDEX_W-1:0]   read_slot;
  logic [POINTER_W-1:0] write_gray_sync;
  logic                 available;
  logic                 take;

  sfh_sync #(.WIDTH(POINTER_W)) u_write_gray_sync (
    .clk (rd_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign available = write_gray_sync != read_gray;
  assign write_at_start = write_gray_sync == to_gray('0);
  assign next_stamp = memory[read_slot][47:36];
  assign take = available && (room || !active);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_position <= '0;
      read_slot <= '0;
      read_gray <= to_gray('0);
      out_valid <= 1'b0;
      out_discard <= 1'b0;
      out_word <= '0;
    end else begin
      if (take) begin
        read_position <= step(read_position);
        read_slot <= next_slot(read_slot);
        read_gray <= to_gray(step(read_position));
      end
      out_valid <= take;
      out_discard <= !active;
      out_word <= memory[read_slot];
    end
  end

endmodule

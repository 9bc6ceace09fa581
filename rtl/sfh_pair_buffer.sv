// Copy-pair buffer: five entries written on clk_div2 and read on clk_fast.
// Each pointer has one writer, and the other clock reads it as a timed
// synchronous path. The write side sees the read pointer through a clk_div2
// copy, so its occupancy is one cycle pessimistic but never short. Each
// entry has its own clock gate, open in reset and for the write into it.
module sfh_pair_buffer (
  input  logic        clk_write,
  input  logic        rst_write_n,
  input  logic        test_enable,
  input  logic        write,
  input  logic [97:0] write_entry,
  output logic [2:0]  occupancy,

  input  logic        clk_read,
  input  logic        rst_read_n,
  input  logic        pop,
  output logic        available,
  output logic [97:0] head_entry
);

  localparam int ENTRIES = 5;

  typedef struct packed {
    logic       wrap;
    logic [2:0] index;
  } pointer_t;

  function automatic pointer_t advance(input pointer_t pointer);
    pointer_t next;
    next.wrap = pointer.wrap ^ (pointer.index == 3'(ENTRIES - 1));
    next.index = (pointer.index == 3'(ENTRIES - 1)) ? 3'd0 : pointer.index + 3'd1;
    return next;
  endfunction

  logic [97:0] entries [ENTRIES];
  pointer_t    write_pointer;
  pointer_t    read_pointer;
  pointer_t    read_pointer_copy;

  // write side
  always_ff @(posedge clk_write) begin
    if (!rst_write_n) begin
      write_pointer <= '0;
      read_pointer_copy <= '0;
    end else begin
      if (write) begin
        write_pointer <= advance(write_pointer);
      end
      read_pointer_copy <= read_pointer;
    end
  end

  // entries, one gated clock each
  logic [ENTRIES-1:0] entry_enable;
  logic [ENTRIES-1:0] entry_clk;
  logic [97:0]        entry_data;

  assign entry_data = rst_write_n ? write_entry : '0;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_enable[i] = !rst_write_n || (write && (write_pointer.index == 3'(i)));

    sfh_clock_gate u_gate (
      .clk         (clk_write),
      .enable      (entry_enable[i]),
      .test_enable (test_enable),
      .gclk        (entry_clk[i])
    );

    logic [97:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= entry_data;
    end

    assign entries[i] = entry;
  end

  assign occupancy = (write_pointer.wrap == read_pointer_copy.wrap)
                   ? write_pointer.index - read_pointer_copy.index
                   : write_pointer.index + 3'(ENTRIES) - read_pointer_copy.index;

  write_into_full : assert property (@(posedge clk_write) disable iff (rst_write_n !== 1'b1) write |-> occupancy < 3'(ENTRIES));

  // read side
  always_ff @(posedge clk_read) begin
    if (!rst_read_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= advance(read_pointer);
    end
  end

  assign available = write_pointer != read_pointer;
  assign head_entry = entries[read_pointer.index];

endmodule

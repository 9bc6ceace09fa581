// Reorder buffer of one output: slot controller, SRAM, drain, packer and counters
module sfh_rob (
  input  logic              clk_fast,
  input  logic              clk_div2,
  input  logic              clk_div4,
  input  logic              rst_fast_n,
  input  logic              rst_div2_n,
  input  logic              rst_div4_n,
  input  logic              run,
  input  logic [11:0]       start_stamp,
  input  logic              in_valid,
  input  logic              in_kind,
  input  logic [63:0]       in_data,
  output logic [1:0]        arr_valid,
  output logic [1:0]        arr_eoe,
  output logic [127:0]      arr_data,
  input  logic              arr_credit,
  input  logic [7:0]        counter_clear,
  output logic [7:0][31:0]  counters,
  output logic              stall
);

  logic             ram_write;
  logic             ram_write_window;
  logic [6:0]       ram_waddr;
  logic [63:0]      ram_wdata;
  logic             ram_read;
  logic [6:0]       ram_raddr;
  logic [63:0]      ram_rdata;
  logic [7:0][4:0]  slot_count;
  logic [11:0]      watermark;
  logic [11:0]      horizon;
  logic             horizon_valid;
  logic             drain_step;
  logic [4:0]       drain_entry;
  logic [3:0][63:0] queue_data;
  logic [3:0]       queue_eoe;
  logic [2:0]       queue_tail;
  logic [2:0]       queue_head;
  logic [7:0]       events;

  // slot controller
  sfh_rob_slots u_slots (
    .clk(clk_fast),
    .rst_n(rst_fast_n),
    .run(run),
    .start_stamp(start_stamp),
    .in_valid(in_valid),
    .in_kind(in_kind),
    .in_data(in_data),
    .drain_step(drain_step),
    .drain_entry(drain_entry),
    .ram_write(ram_write),
    .ram_write_window(ram_write_window),
    .ram_waddr(ram_waddr),
    .ram_wdata(ram_wdata),
    .slot_count(slot_count),
    .watermark(watermark),
    .horizon(horizon),
    .horizon_valid(horizon_valid),
    .stall(stall),
    .copy_event(events[0]),
    .late_event(events[1]),
    .early_event(events[2]),
    .closed_event(events[3]),
    .full_event(events[4])
  );

  sfh_rob_ram u_ram (
    .wclk(clk_fast),
    .write_window(ram_write_window),
    .write(ram_write),
    .waddr(ram_waddr),
    .wdata(ram_wdata),
    .rclk(clk_div2),
    .read(ram_read),
    .raddr(ram_raddr),
    .rdata(ram_rdata)
  );

  // The macro returns undefined data when one address is read and written on
  // a common edge. The slot controller writes D's slot only behind the drain's
  // read index, which this checks on every clk_fast edge.
  assert property (@(posedge clk_fast) disable iff (rst_fast_n !== 1'b1) !(ram_write && ram_read && (ram_waddr == ram_raddr)));

  // The SRAM's write clock is gated by the window, so every write must fall
  // inside it.
  write_in_window : assert property (@(posedge clk_fast) disable iff (rst_fast_n !== 1'b1) ram_write |-> ram_write_window);

  // drain
  sfh_rob_drain u_drain (
    .clk(clk_div2),
    .rst_n(rst_div2_n),
    .run(run),
    .start_stamp(start_stamp),
    .slot_count(slot_count),
    .watermark(watermark),
    .horizon(horizon),
    .horizon_valid(horizon_valid),
    .stall(stall),
    .drain_step(drain_step),
    .drain_entry(drain_entry),
    .ram_read(ram_read),
    .ram_raddr(ram_raddr),
    .ram_rdata(ram_rdata),
    .queue_data(queue_data),
    .queue_eoe(queue_eoe),
    .queue_tail(queue_tail),
    .queue_head(queue_head),
    .stamp_event(events[5]),
    .incomplete_event(events[6])
  );

  // array link
  sfh_rob_packer u_packer (
    .clk(clk_div4),
    .rst_n(rst_div4_n),
    .run(run),
    .queue_data(queue_data),
    .queue_eoe(queue_eoe),
    .queue_tail(queue_tail),
    .queue_head(queue_head),
    .arr_valid(arr_valid),
    .arr_eoe(arr_eoe),
    .arr_data(arr_data),
    .arr_credit(arr_credit),
    .beat(events[7])
  );

  // output counters, each in its event's clock
  for (genvar i = 0; i < 5; i++) begin : g_fast_counter
    sfh_counter u_counter (
      .clk(clk_fast),
      .rst_n(rst_fast_n),
      .clear(counter_clear[i]),
      .event_in(events[i]),
      .value(counters[i])
    );
  end

  for (genvar i = 5; i < 7; i++) begin : g_div2_counter
    sfh_counter u_counter (
      .clk(clk_div2),
      .rst_n(rst_div2_n),
      .clear(counter_clear[i]),
      .event_in(events[i]),
      .value(counters[i])
    );
  end

  sfh_counter u_beat_counter (
    .clk(clk_div4),
    .rst_n(rst_div4_n),
    .clear(counter_clear[7]),
    .event_in(events[7]),
    .value(counters[7])
  );

endmodule

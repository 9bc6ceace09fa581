// Reorder slot controller of one output. Each flit from stage 3 is registered
// together with its stamp compared against D and W, and in the next clk_fast
// cycle a copy is either written to the reorder SRAM at {stamp mod 8, slot count}
// or dropped as late, early, closed or full. The controller owns the slot counts,
// W, the loss horizon, the newest stamp N and the stall bit, and keeps its own
// copy of D, which steps whenever the drain toggles drain_step. Copies of D + 8
// go into D's slot behind the drain's read index and are counted in the lap
// count, which becomes the slot's count when D has drained.
module sfh_rob_slots (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic [11:0]      start_stamp,
  input  logic             in_valid,
  input  logic             in_kind,
  input  logic [63:0]      in_data,
  input  logic             drain_step,
  input  logic [4:0]       drain_entry,
  output logic             ram_write,
  output logic             ram_write_window,
  output logic [6:0]       ram_waddr,
  output logic [63:0]      ram_wdata,
  output logic [7:0][4:0]  slot_count,
  output logic [11:0]      watermark,
  output logic [11:0]      horizon,
  output logic             horizon_valid,
  output logic             stall,
  output logic             copy_event,
  output logic             late_event,
  output logic             early_event,
  output logic             closed_event,
  output logic             full_event
);

  import sfh_pkg::*;

  // A copy 2040 to 2048 stamps past D is early and takes N to the stall.
  function automatic logic reaches_stall(input logic [11:0] offset);
    return (offset >= 12'd2040) && (offset <= 12'd2048);
  endfunction

  // run edge
  logic running;
  logic starting;

  assign starting = run && !running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= run;
    end
  end

  // window base, stepped by the drain
  logic [11:0] base;
  logic [11:0] base_plus_one;
  logic [11:0] next_base;
  logic        step_seen;
  logic        advance;

  assign advance = drain_step != step_seen;
  assign next_base = advance ? base_plus_one : base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_seen <= 1'b0;
    end else begin
      step_seen <= drain_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
      base_plus_one <= 12'd1;
    end else if (starting) begin
      base <= start_stamp;
      base_plus_one <= start_stamp + 12'd1;
    end else begin
      base <= next_base;
      base_plus_one <= next_base + 12'd1;
    end
  end

  // Compare the incoming stamp with D and W as they will be in the next cycle,
  // so that only the slot and lap counts are left for the cycle of the SRAM
  // write. Both possible values of D are compared, and the drain's step only
  // selects.
  logic [11:0] in_stamp;
  logic [11:0] next_watermark;
  logic [11:0] offset_stay;
  logic [11:0] offset_step;
  logic        mark;
  logic        stall_trigger;
  logic        flit_valid;
  logic        flit_kind;
  logic [63:0] flit_data;
  logic        in_window;
  logic        in_lap;
  logic        late;
  logic        closed;

  assign in_stamp = in_data[63:52];
  assign next_watermark = mark ? flit_data[11:0] : watermark;
  assign offset_stay = in_stamp - base;
  assign offset_step = in_stamp - base_plus_one;

  // reorder input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
      flit_kind <= 1'b0;
      in_window <= 1'b0;
      in_lap <= 1'b0;
      late <= 1'b0;
      closed <= 1'b0;
      stall_trigger <= 1'b0;
    end else begin
      flit_valid <= in_valid && running;
      flit_kind <= in_kind;
      in_window <= advance ? (offset_step < 12'd8) : (offset_stay < 12'd8);
      in_lap <= advance ? (offset_step == 12'd8) : (offset_stay == 12'd8);
      late <= advance ? stamp_newer(base_plus_one, in_stamp) : stamp_newer(base, in_stamp);
      closed <= !stamp_newer(in_stamp, next_watermark);
      stall_trigger <= advance ? reaches_stall(offset_step) : reaches_stall(offset_stay);
    end
  end

  // Payload has no reset: it is used only with flit_valid.
  always_ff @(posedge clk) begin
    flit_data <= in_data;
  end

  // The drain's read index is registered here, which makes the clk_div2 to
  // clk_fast crossing a plain register path. With the strict compare below,
  // a lap write lands at least two clk_fast edges after the read of its entry.
  logic [4:0] entry_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_seen <= '0;
    end else begin
      entry_seen <= drain_entry;
    end
  end

  // classification
  logic [11:0] stamp;
  logic [2:0]  slot;
  logic        full;
  logic [4:0]  lap_count;
  logic        lap_full;
  logic        lap_behind;
  logic        copy;
  logic        accept_window;
  logic        accept_lap;
  logic        accept;
  logic        drop_late;
  logic        drop_early;
  logic        drop_closed;
  logic        drop_full;

  assign stamp = flit_data[63:52];
  assign slot = stamp[2:0];
  assign full = slot_count[slot][4];
  assign lap_full = lap_count[4];
  assign lap_behind = advance || (lap_count < entry_seen);

  assign copy = flit_valid && running && (flit_kind == KIND_COPY);
  assign mark = flit_valid && running && (flit_kind == KIND_WATERMARK);

  assign accept_window = copy && !stall && in_window && !closed && !full;
  assign accept_lap = copy && !stall && in_lap && !closed && !lap_full && lap_behind;
  assign accept = accept_window || accept_lap;
  assign drop_late = copy && !stall && late;
  assign drop_early = copy && (stall || (!late && !in_window && !in_lap) || (in_lap && !closed && !lap_full && !lap_behind));
  assign drop_closed = copy && !stall && (in_window || in_lap) && closed;
  assign drop_full = copy && !stall && !closed && ((in_window && full) || (in_lap && lap_full));

  // SRAM write
  assign ram_write = accept;
  assign ram_write_window = flit_valid;
  assign ram_waddr = {slot, in_lap ? lap_count[3:0] : slot_count[slot][3:0]};
  assign ram_wdata = flit_data;

  // slot counts
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n || starting) begin
        slot_count[i] <= '0;
      end else if (advance && (base[2:0] == i[2:0])) begin
        slot_count[i] <= lap_count + {4'd0, accept_lap};
      end else if (accept_window && (slot == i[2:0])) begin
        slot_count[i] <= slot_count[i] + 5'd1;
      end
    end
  end

  // next lap: copies of D + 8 in D's slot
  always_ff @(posedge clk) begin
    if (!rst_n || starting || advance) begin
      lap_count <= '0;
    end else if (accept_lap) begin
      lap_count <= lap_count + 5'd1;
    end
  end

  // A lap copy never lands on an entry of D that the drain has not read, and
  // a new run starts with the drain's read index at 0.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (accept_lap && !advance) |-> (lap_count < drain_entry));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) starting |-> (drain_entry == 5'd0));

  // watermark
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watermark <= '0;
    end else if (starting) begin
      watermark <= start_stamp - 12'd1;
    end else if (mark) begin
      watermark <= flit_data[11:0];
    end
  end

  // loss horizon
  logic [11:0] raise_stamp;
  logic        raise;

  assign raise_stamp = mark ? flit_data[23:12] : stamp;
  assign raise = (mark && flit_data[24]) || drop_early || drop_full;

  always_ff @(posedge clk) begin
    if (!rst_n || starting) begin
      horizon <= '0;
      horizon_valid <= 1'b0;
    end else if (raise && (!horizon_valid || stamp_newer(raise_stamp, horizon))) begin
      horizon <= raise_stamp;
      horizon_valid <= 1'b1;
    end else if (horizon_valid && stamp_newer(base, horizon)) begin
      horizon_valid <= 1'b0;
    end
  end

  // newest stamp, never behind D - 1, taken one cycle after the copy
  logic        seen_copy;
  logic [11:0] seen_stamp;
  logic        seen_late;
  logic [11:0] newest;
  logic [11:0] floor;
  logic        copy_newer;
  logic        floor_newer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_copy <= 1'b0;
      seen_stamp <= '0;
      seen_late <= 1'b0;
    end else begin
      seen_copy <= copy;
      seen_stamp <= stamp;
      seen_late <= late;
    end
  end

  assign floor = base - 12'd1;
  assign copy_newer = stamp_newer(seen_stamp, newest);
  assign floor_newer = stamp_newer(floor, newest);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest <= '0;
    end else if (starting) begin
      newest <= start_stamp - 12'd1;
    end else if (seen_copy && copy_newer && (!seen_late || !floor_newer)) begin
      newest <= seen_stamp;
    end else if (floor_newer) begin
      newest <= floor;
    end
  end

  // Stall on a copy that reaches it directly, or from N - D of 2040 up to 4093.
  // The N path is two cycles late and only catches a copy that jumps N past
  // D + 2048. The top two distances are left out because N is raised to D - 1
  // one cycle after D steps, so N - D reads 4094 for that cycle.
  logic [11:0] distance;

  assign distance = newest - base;

  always_ff @(posedge clk) begin
    if (!rst_n || starting) begin
      stall <= 1'b0;
    end else if (copy && stall_trigger) begin
      stall <= 1'b1;
    end else if (running && (distance >= 12'd2040) && (distance <= 12'd4093)) begin
      stall <= 1'b1;
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_event <= 1'b0;
      late_event <= 1'b0;
      early_event <= 1'b0;
      closed_event <= 1'b0;
      full_event <= 1'b0;
    end else begin
      copy_event <= accept;
      late_event <= drop_late;
      early_event <= drop_early;
      closed_event <= drop_closed;
      full_event <= drop_full;
    end
  end

endmodule

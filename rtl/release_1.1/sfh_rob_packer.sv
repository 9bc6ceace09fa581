// Array-link packer of one output: two drained slots per clk_div4 beat
module sfh_rob_packer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic [3:0][63:0] queue_data,
  input  logic [3:0]       queue_eoe,
  input  logic [2:0]       queue_tail,
  output logic [2:0]       queue_head,
  output logic [1:0]       arr_valid,
  output logic [1:0]       arr_eoe,
  output logic [127:0]     arr_data,
  input  logic             arr_credit,
  output logic             beat
);

  logic running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= run;
    end
  end

  // credit counter
  logic [7:0] credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= credit + {7'd0, arr_credit} - {7'd0, beat};
    end
  end

  // beat
  logic [2:0] occupancy;
  logic       pair;
  logic [1:0] first;
  logic [1:0] second;

  assign occupancy = queue_tail - queue_head;
  assign pair = occupancy > 3'd1;
  assign first = queue_head[1:0];
  assign second = queue_head[1:0] + 2'd1;
  assign beat = running && (credit != '0) && (occupancy != '0);

  // While stopped the queue is emptied, so a new run starts with none of the
  // old run's slots.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
    end else if (!running) begin
      queue_head <= queue_tail;
    end else if (beat) begin
      queue_head <= queue_head + (pair ? 3'd2 : 3'd1);
    end
  end

  // array link registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arr_valid <= '0;
      arr_eoe <= '0;
    end else if (beat) begin
      arr_valid <= {pair, 1'b1};
      arr_eoe <= {pair && queue_eoe[second], queue_eoe[first]};
    end else begin
      arr_valid <= '0;
      arr_eoe <= '0;
    end
  end

  // Slot payload has no reset: the array reads it only with arr_valid.
  always_ff @(posedge clk) begin
    if (beat) begin
      arr_data <= {queue_data[second], queue_data[first]};
    end
  end

  // The credit counter holds 255 at most, far above the array's buffer.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(arr_credit && !beat && (&credit)));

endmodule

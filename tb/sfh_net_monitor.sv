// Flit checks on the two network outputs of an ingress partition, connected to its ports
module sfh_net_monitor (
  input  logic             clk_fast,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [1:0]       lnk_rst_n,
  input  logic             cfg_run,
  input  logic [11:0]      cfg_start_stamp,
  input  logic [1:0]       net_valid,
  input  logic [1:0]       net_kind,
  input  logic [1:0][3:0]  net_mask,
  input  logic [1:0][63:0] net_data,
  output int               error_count,
  output int               lead_count [2]
);

  localparam int MAX_MESSAGES = 20;

  string       name = $sformatf("%m");
  bit          armed = 1'b0;
  bit          rejoined = 1'b0;
  logic [11:0] last_sent [2];
  logic [11:0] held_horizon [2];
  bit          horizon_held [2];

  initial begin
    error_count = 0;
    lead_count[0] = 0;
    lead_count[1] = 0;
  end

  function automatic bit stamp_newer(logic [11:0] a, logic [11:0] b);
    logic [11:0] difference;
    difference = a - b;
    return (difference != 0) && !difference[11];
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_MESSAGES) begin
      $display("ERROR %0.1f ns: %s: %s", $realtime, name, message);
    end
  endfunction

  function automatic void forget(logic [11:0] start);
    rejoined = 1'b0;
    for (int h = 0; h < 2; h++) begin
      last_sent[h] = start - 1;
      horizon_held[h] = 1'b0;
    end
  endfunction

  // A stored horizon is cleared only once a watermark at or past it has gone out on both
  // outputs, so a horizon that is ahead of its watermark must come again in every later
  // watermark of that output, up to the first one that reaches it.
  function automatic void check_watermark(int h, logic [3:0] mask, logic [63:0] data);
    logic [11:0] mark;
    logic [11:0] horizon;
    logic        horizon_valid;
    mark = data[11:0];
    horizon = data[23:12];
    horizon_valid = data[24];

    if (mask !== 4'h0 || data[63:25] !== '0) begin
      fail($sformatf("output %0d: watermark flit 0x%016h with mask %b has bits set outside W and the horizon",
                     h, data, mask));
    end
    if (!stamp_newer(mark, last_sent[h])) begin
      fail($sformatf("output %0d: watermark %0d after watermark %0d", h, mark, last_sent[h]));
    end

    if (horizon_valid === 1'b1 && stamp_newer(horizon, mark)) begin
      lead_count[h]++;
    end
    if (horizon_held[h] && stamp_newer(held_horizon[h], mark)) begin
      if (horizon_valid !== 1'b1) begin
        fail($sformatf("output %0d: watermark %0d dropped horizon %0d", h, mark, held_horizon[h]));
      end else if (stamp_newer(held_horizon[h], horizon)) begin
        fail($sformatf("output %0d: watermark %0d carries horizon %0d, older than horizon %0d before it",
                       h, mark, horizon, held_horizon[h]));
      end
    end else begin
      horizon_held[h] = 1'b0;
    end
    if (horizon_valid === 1'b1 && stamp_newer(horizon, mark) && (!horizon_held[h] || stamp_newer(horizon, held_horizon[h]))) begin
      held_horizon[h] = horizon;
      horizon_held[h] = 1'b1;
    end
    last_sent[h] = mark;
  endfunction

  // Copies of a stamp leave each output ahead of the watermark that closes it. A link that
  // rejoins after its own reset may go back behind the switch watermark, so the order is not
  // checked for the rest of a run in which a link reset came.
  function automatic void check_copy(int h, logic [3:0] mask, logic [63:0] data);
    if (mask === 4'h0) begin
      fail($sformatf("output %0d: copy 0x%016h with an empty mask", h, data));
    end
    if (!rejoined && !stamp_newer(data[63:52], last_sent[h])) begin
      fail($sformatf("output %0d: copy of stamp %0d after watermark %0d", h, data[63:52], last_sent[h]));
    end
  endfunction

  // Flits are sampled on the falling clock edge, half a cycle after the edge that launched them.
  // A shift leaves every register undefined, so checking resumes only after a core reset that
  // follows it. RUN at 0 restarts the watermarks at START_STAMP - 1 and clears the horizons.
  always @(negedge clk_fast) begin
    if (test_mode !== 1'b0 || scan_en !== 1'b0) begin
      armed = 1'b0;
      forget(cfg_start_stamp);
    end else if (rst_n !== 1'b1) begin
      armed = rst_n === 1'b0;
      forget(cfg_start_stamp);
    end else if (cfg_run !== 1'b1) begin
      forget(cfg_start_stamp);
    end else if (armed) begin
      if (lnk_rst_n !== 2'b11) begin
        rejoined = 1'b1;
      end
      for (int h = 0; h < 2; h++) begin
        if (net_valid[h] === 1'b1 && net_kind[h] === 1'b1) begin
          check_watermark(h, net_mask[h], net_data[h]);
        end else if (net_valid[h] === 1'b1 && net_kind[h] === 1'b0) begin
          check_copy(h, net_mask[h], net_data[h]);
        end else if (net_valid[h] !== 1'b0) begin
          fail($sformatf("output %0d: valid %b, kind %b", h, net_valid[h], net_kind[h]));
        end
      end
    end
  end

endmodule

// Stamp checker: decides for each word from the link FIFO whether it goes on
// as a hit or a watermark, and keeps the link's last end-of-event stamp and
// loss horizon. A link joins at a run start on its first word newer than
// START_STAMP - 1, or after its own reset during a run on its first
// end-of-event word. Words before the join are discarded.
module sfh_stamp_check
  import sfh_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               active,
  input  logic               run_start,
  input  logic [STAMP_W-1:0] start_stamp,

  input  logic               in_valid,
  input  logic               in_discard,
  input  logic [50:0]        in_word,
  input  logic [STAMP_W-1:0] next_stamp,

  output logic               out_valid,
  output logic               out_kind,
  output logic [47:0]        out_info,

  output logic               count_hit,
  output logic               count_eoe,
  output logic               count_malformed,
  output logic               count_stamp_error,
  output logic               count_discarded
);

  localparam logic [1:0] WORD_HIT = 2'b01;
  localparam logic [1:0] WORD_EOE = 2'b10;

  logic               lost;
  logic [1:0]         kind;
  logic [STAMP_W-1:0] stamp;
  logic [35:0]        fields;

  assign lost = in_word[50];
  assign kind = in_word[49:48];
  assign stamp = in_word[47:36];
  assign fields = in_word[35:0];

  logic [STAMP_W-1:0] last;
  logic               joined;
  logic               rejoin;
  logic [STAMP_W-1:0] horizon;
  logic               horizon_valid;
  logic               discarded_eoe;
  logic [STAMP_W-1:0] discarded_stamp;
  logic               pending_loss;

  // The comparison with last is made a cycle early, on the word that the
  // FIFO output register loads next, against each value that last can take
  // at that edge. This takes the subtraction off the accept path.
  logic next_newer;
  logic watermark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_newer <= 1'b0;
    end else if (run_start) begin
      next_newer <= stamp_newer(next_stamp, start_stamp - 1'b1);
    end else if (watermark) begin
      next_newer <= stamp_newer(next_stamp, stamp);
    end else begin
      next_newer <= stamp_newer(next_stamp, last);
    end
  end

  // classify
  logic word;
  logic is_hit;
  logic is_eoe;
  logic newer;
  logic clean;
  logic discard;
  logic join_run;
  logic join_reset;
  logic accept;
  logic malformed;
  logic stale;

  assign word = in_valid && !in_discard && active;
  assign is_hit = kind == WORD_HIT;
  assign is_eoe = kind == WORD_EOE;
  assign newer = next_newer;
  assign clean = discarded_eoe && (discarded_stamp == last);

  assign join_run = word && !joined && !rejoin && (is_hit || is_eoe) && newer;
  assign join_reset = word && !joined && rejoin && is_eoe;
  assign accept = join_run || join_reset || (word && joined && (is_hit || is_eoe) && newer);
  assign malformed = word && joined && !is_hit && !is_eoe;
  assign stale = word && joined && (is_hit || is_eoe) && !newer;
  assign discard = (in_valid && !word) || (word && !joined && !join_run && !join_reset);

  // horizon raise
  // Both candidates are compared with the stored horizon in parallel and
  // selected late, which keeps the update off a chain of stamp subtractions.
  logic               raise;
  logic               raise_newer;
  logic               take_raise;
  logic [STAMP_W-1:0] raise_stamp;
  logic [STAMP_W-1:0] horizon_next;
  logic               horizon_valid_next;

  assign raise = stale
              || malformed
              || join_reset
              || (join_run && (!clean || lost))
              || (accept && lost);
  // A malformed word, or a stale one behind lost words, may stand for any
  // stamp after last, so it raises the horizon to last + 1 now and to the
  // stamp of the next end-of-event word accepted (pending_loss).
  logic carry_loss;

  assign carry_loss = malformed || (stale && lost);
  assign raise_stamp = carry_loss ? last + 1'b1 : stamp;
  assign raise_newer = carry_loss ? stamp_newer(last + 1'b1, horizon) : stamp_newer(stamp, horizon);
  assign take_raise = raise && (!horizon_valid || raise_newer);
  assign horizon_next = take_raise ? raise_stamp : horizon;
  assign horizon_valid_next = horizon_valid || raise;

  // A watermark never comes from a malformed word, so a raised horizon equals its stamp.
  logic horizon_passed;

  assign watermark = accept && is_eoe;
  assign horizon_passed = take_raise || !stamp_newer(horizon, stamp);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= '0;
      joined <= 1'b0;
      rejoin <= 1'b1;
      horizon <= '0;
      horizon_valid <= 1'b0;
      discarded_eoe <= 1'b0;
      discarded_stamp <= '0;
      pending_loss <= 1'b0;
    end else if (run_start) begin
      last <= start_stamp - 1'b1;
      joined <= 1'b0;
      rejoin <= 1'b0;
      horizon <= '0;
      horizon_valid <= 1'b0;
      pending_loss <= 1'b0;
      if (in_valid) begin
        discarded_eoe <= is_eoe;
        discarded_stamp <= stamp;
      end
    end else begin
      if (accept) begin
        joined <= 1'b1;
        rejoin <= 1'b0;
      end
      if (watermark) begin
        last <= stamp;
      end
      if (carry_loss) begin
        pending_loss <= 1'b1;
      end else if (watermark) begin
        pending_loss <= 1'b0;
      end
      horizon <= horizon_next;
      horizon_valid <= horizon_valid_next && !(watermark && horizon_passed);
      if (discard) begin
        discarded_eoe <= is_eoe;
        discarded_stamp <= stamp;
      end
    end
  end

  // Horizon of an outgoing watermark. Its word is accepted by definition,
  // so this leaves out the stamp comparison with last.
  logic               watermark_raise;
  logic               watermark_take;
  logic [STAMP_W-1:0] watermark_horizon;

  assign watermark_raise = lost || pending_loss || (!joined && (rejoin || !clean));
  assign watermark_take = watermark_raise && (!horizon_valid || stamp_newer(stamp, horizon));
  assign watermark_horizon = watermark_take ? stamp : horizon;

  // checked word out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_kind <= KIND_COPY;
      out_info <= '0;
    end else begin
      out_valid <= accept;
      out_kind <= is_eoe ? KIND_WATERMARK : KIND_COPY;
      out_info <= is_eoe ? {23'b0, horizon_valid || watermark_raise, watermark_horizon, stamp} : {stamp, fields};
    end
  end

  assign count_hit = accept && is_hit;
  assign count_eoe = accept && is_eoe;
  assign count_malformed = malformed;
  assign count_stamp_error = stale;
  assign count_discarded = discard;

endmodule

module ordered_merge
  import gudja_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      merge_enable,
  input  logic [SEQUENCE_WIDTH-1:0] start_sequence,
  input  logic                      local_head_valid,
  input  logic [SEQUENCE_WIDTH-1:0] local_head_sequence,
  input  logic                      local_hold_valid,
  input  logic [SEQUENCE_WIDTH-1:0] local_hold_sequence,
  input  logic                      local_advance_valid,
  input  logic [SEQUENCE_WIDTH-1:0] local_advance_sequence,
  input  logic                      peer_head_valid,
  input  logic [SEQUENCE_WIDTH-1:0] peer_head_sequence,
  input  logic                      peer_hold_valid,
  input  logic [SEQUENCE_WIDTH-1:0] peer_hold_sequence,
  input  logic                      peer_advance_valid,
  input  logic [SEQUENCE_WIDTH-1:0] peer_advance_sequence,
  input  logic                      issue,
  input  logic                      credits_ok,
  output logic                      match_local,
  output logic                      issue_request,
  output logic                      pop_local,
  output logic                      pop_peer,
  output logic [SEQUENCE_WIDTH-1:0] next_sequence,
  output logic                      sequence_error_event,
  output logic [31:0]               stall_order_count,
  output logic [31:0]               stall_credit_count,
  output logic [31:0]               sequence_error_count,
  output logic [31:0]               discard_count
);

  // match flags
  // they are stale for one cycle after next_sequence jumps
  logic match_peer;
  logic stale;
  logic [SEQUENCE_WIDTH-1:0] following_sequence;

  assign issue_request = merge_enable & !stale & (match_local | match_peer);

  // pending resolutions
  logic discard_local_pending;
  logic discard_peer_pending;
  logic move_pending;
  logic move_to_local;
  logic discard_local;
  logic discard_peer;
  logic move;

  // only the peer head can vanish in between, when the receive buffer is flushed
  assign discard_local = discard_local_pending & merge_enable;
  assign discard_peer = discard_peer_pending & merge_enable & peer_head_valid;
  assign move = move_pending & merge_enable & peer_head_valid;

  // pops, local wins a tie
  logic issue_local;
  logic issue_peer;

  assign issue_local = issue & match_local;
  assign issue_peer = issue & !match_local;
  assign pop_local = issue_local | discard_local;
  assign pop_peer = issue_peer | discard_peer;

  // candidate compares
  // both head candidates are compared with next_sequence and its successor, so the issue only selects
  logic local_hold_now;
  logic local_hold_following;
  logic local_advance_now;
  logic local_advance_following;
  logic peer_hold_now;
  logic peer_hold_following;
  logic peer_advance_now;
  logic peer_advance_following;

  assign local_hold_now = local_hold_sequence == next_sequence;
  assign local_hold_following = local_hold_sequence == following_sequence;
  assign local_advance_now = local_advance_sequence == next_sequence;
  assign local_advance_following = local_advance_sequence == following_sequence;
  assign peer_hold_now = peer_hold_sequence == next_sequence;
  assign peer_hold_following = peer_hold_sequence == following_sequence;
  assign peer_advance_now = peer_advance_sequence == next_sequence;
  assign peer_advance_following = peer_advance_sequence == following_sequence;

  logic local_hold_match;
  logic local_advance_match;
  logic peer_hold_match;
  logic peer_advance_match;

  assign local_hold_match = local_hold_valid & (issue ? local_hold_following : local_hold_now);
  assign local_advance_match = local_advance_valid & (issue ? local_advance_following : local_advance_now);
  assign peer_hold_match = peer_hold_valid & (issue ? peer_hold_following : peer_hold_now);
  assign peer_advance_match = peer_advance_valid & (issue ? peer_advance_following : peer_advance_now);

  // next sequence
  always_ff @(posedge clock) begin
    if (reset) begin
      next_sequence <= '0;
      following_sequence <= SEQUENCE_WIDTH'(1);
      stale <= 1'b1;
      match_local <= 1'b0;
      match_peer <= 1'b0;
    end else begin
      if (!merge_enable) begin
        next_sequence <= start_sequence;
      end else if (move) begin
        next_sequence <= move_to_local ? local_head_sequence : peer_head_sequence;
      end else if (issue) begin
        next_sequence <= following_sequence;
      end
      following_sequence <= issue ? following_sequence + 1'b1 : next_sequence + 1'b1;
      stale <= !merge_enable | move;
      match_local <= pop_local ? local_advance_match : local_hold_match;
      match_peer <= pop_peer ? peer_advance_match : peer_hold_match;
    end
  end

  // head positions
  logic [SEQUENCE_WIDTH-1:0] local_distance;
  logic [SEQUENCE_WIDTH-1:0] peer_distance;
  logic [SEQUENCE_WIDTH-1:0] head_gap;
  logic local_behind;
  logic peer_behind;
  logic watch;
  logic both_ahead;
  logic one_ahead;

  assign local_distance = local_head_sequence - next_sequence;
  assign peer_distance = peer_head_sequence - next_sequence;
  assign head_gap = peer_head_sequence - local_head_sequence;
  assign local_behind = local_head_valid & local_distance[SEQUENCE_WIDTH-1];
  assign peer_behind = peer_head_valid & peer_distance[SEQUENCE_WIDTH-1];
  assign watch = merge_enable & !stale & !match_local & !match_peer & !local_behind & !peer_behind;
  assign both_ahead = watch & local_head_valid & peer_head_valid & !move_pending;
  assign one_ahead = watch & (local_head_valid ^ peer_head_valid);

  // discards and moves
  always_ff @(posedge clock) begin
    if (reset) begin
      discard_local_pending <= 1'b0;
      discard_peer_pending <= 1'b0;
      move_pending <= 1'b0;
    end else begin
      discard_local_pending <= merge_enable & local_behind & !discard_local;
      discard_peer_pending <= merge_enable & peer_behind & !discard_peer;
      move_pending <= both_ahead;
    end
  end

  // both heads are ahead of next_sequence when this is used, so the sign of their gap picks the nearer one
  always_ff @(posedge clock) begin
    move_to_local <= !head_gap[SEQUENCE_WIDTH-1];
  end

  // events
  logic stall_order_event;
  logic stall_credit_event;
  logic discard_local_event;
  logic discard_peer_event;
  logic move_event;

  always_ff @(posedge clock) begin
    if (reset) begin
      stall_order_event <= 1'b0;
      stall_credit_event <= 1'b0;
      discard_local_event <= 1'b0;
      discard_peer_event <= 1'b0;
      move_event <= 1'b0;
      sequence_error_event <= 1'b0;
    end else begin
      stall_order_event <= one_ahead;
      stall_credit_event <= issue_request & !credits_ok;
      discard_local_event <= discard_local;
      discard_peer_event <= discard_peer;
      move_event <= move;
      sequence_error_event <= discard_local | discard_peer | move;
    end
  end

  // counters
  logic [1:0] discards;

  assign discards = {discard_local_event & discard_peer_event, discard_local_event ^ discard_peer_event};

  always_ff @(posedge clock) begin
    if (reset) begin
      stall_order_count <= '0;
      stall_credit_count <= '0;
      sequence_error_count <= '0;
      discard_count <= '0;
    end else begin
      stall_order_count <= stall_order_count + 32'(stall_order_event);
      stall_credit_count <= stall_credit_count + 32'(stall_credit_event);
      sequence_error_count <= sequence_error_count + 32'(discards) + 32'(move_event);
      discard_count <= discard_count + 32'(discards);
    end
  end

  // checks start after eight cycles of reset, because registers power up at random
  logic [3:0] reset_cycles = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clock) begin
    if (!reset) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  // flag checks
  match_local_exact : assert property (@(posedge clock) disable iff (reset || !checks_armed) stale || match_local == (local_head_valid & (local_head_sequence == next_sequence)));
  match_peer_exact : assert property (@(posedge clock) disable iff (reset || !checks_armed) stale || match_peer == (peer_head_valid & (peer_head_sequence == next_sequence)));

  // dense order at issue
  issue_matches : assert property (@(posedge clock) disable iff (reset || !checks_armed) !issue || (match_local ? local_head_sequence : peer_head_sequence) == next_sequence);
  issue_steps_by_one : assert property (@(posedge clock) disable iff (reset || !checks_armed) !$past(issue) || next_sequence == $past(next_sequence) + 1'b1);
  sequence_held : assert property (@(posedge clock) disable iff (reset || !checks_armed) !$past(merge_enable & !issue & !move) || next_sequence == $past(next_sequence));
  local_discard_has_head : assert property (@(posedge clock) disable iff (reset || !checks_armed) !(discard_local_pending | move_pending) || local_head_valid);
  behind_never_issues : assert property (@(posedge clock) disable iff (reset || !checks_armed) !discard_local_pending || !issue_local);

endmodule

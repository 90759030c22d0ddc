// Replay pair invariant

module replay_invariant (
  input clk, input rst,
  input east_pkt_seen, east_sum_seen, east_rfail, west_pkt_seen, west_sum_seen, west_rfail,
  input enable, work_dir, input [1:0] role_east, role_west,
  input [19:0] watchdog, replay_window,
  input [31:0] slot_state, input [319:0] slot_done_time, input [511:0] slot_ts, input [19:0] now,
  input sob_now, input [3:0] sob_now_carrier, input sob_next, input [3:0] sob_next_carrier,
  input east_unpack_idle, east_fifo_valid, east_tx_idle, west_unpack_idle, west_fifo_valid,
  input west_tx_idle, east_stream_active, west_stream_active, east_stream_pending, west_stream_pending,
  input east_align_busy, west_align_busy,
  input [7:0] own_mask, input [127:0] slot_head_mask,
  input [15:0] slot_final_sent, slot_sent_e, slot_sent_w,
  input ls_ready_e, ls_ready_w,
  output trigger, output invariant
);
  wire [1:0] kind_original, kind_mutant, replay_kind, state;
  wire usable_original, usable_mutant, b_valid, pending, replay_take, gate_replay;
  reg rst_d = 1'b0;
  reg rst_d2 = 1'b0;

  // Exclude one-cycle core resets
  // The core reset reaches the unit through reset_sync and reset_pipe, which
  // never pass a pulse of one cycle.
  always @(posedge clk) begin
    rst_d <= rst;
    rst_d2 <= rst_d;
  end
  always @* assume (!(rst_d & !rst_d2 & !rst));

  replay_core u_core (
    .clk(clk), .rst(rst),
    .east_pkt_seen(east_pkt_seen), .east_sum_seen(east_sum_seen), .east_rfail(east_rfail),
    .west_pkt_seen(west_pkt_seen), .west_sum_seen(west_sum_seen), .west_rfail(west_rfail),
    .enable(enable), .work_dir(work_dir), .role_east(role_east), .role_west(role_west),
    .watchdog(watchdog), .replay_window(replay_window), .slot_state(slot_state),
    .slot_done_time(slot_done_time), .slot_ts(slot_ts), .now(now),
    .sob_now(sob_now), .sob_now_carrier(sob_now_carrier), .sob_next(sob_next),
    .sob_next_carrier(sob_next_carrier),
    .east_unpack_idle(east_unpack_idle), .east_fifo_valid(east_fifo_valid), .east_tx_idle(east_tx_idle),
    .west_unpack_idle(west_unpack_idle), .west_fifo_valid(west_fifo_valid), .west_tx_idle(west_tx_idle),
    .east_stream_active(east_stream_active), .west_stream_active(west_stream_active),
    .east_stream_pending(east_stream_pending), .west_stream_pending(west_stream_pending),
    .east_align_busy(east_align_busy), .west_align_busy(west_align_busy),
    .own_mask(own_mask), .slot_head_mask(slot_head_mask), .slot_final_sent(slot_final_sent),
    .slot_sent_e(slot_sent_e), .slot_sent_w(slot_sent_w), .ls_ready_e(ls_ready_e), .ls_ready_w(ls_ready_w),
    .trigger(trigger),
    .\u_original.g_original.u_replay.kind (kind_original),
    .\u_mutant.g_mutant.u_replay.kind (kind_mutant),
    .\u_original.g_original.u_replay.b_usable (usable_original),
    .\u_mutant.g_mutant.u_replay.b_usable (usable_mutant),
    .\u_original.g_original.u_replay.b_valid (b_valid),
    .\u_original.u_prot.replay_pending (pending),
    .\u_original.g_original.u_replay.replay_take (replay_take),
    .\u_original.u_prot.replay_kind (replay_kind),
    .\u_original.u_prot.gate_replay (gate_replay),
    .\u_original.g_original.u_replay.state (state)
  );

  // Relate the two sequencers
  wire take = pending & ~replay_take;
  wire idle = (state == 2'd0);
  assign invariant = ((kind_original == kind_mutant) | take | idle)
    & ((usable_original == usable_mutant) | ~b_valid | idle)
    & ((replay_kind == kind_original) | take | (pending & replay_take) | idle | rst_d)
    & (~pending | gate_replay)
    & (~rst_d | gate_replay)
    & (~(rst_d & rst_d2) | (idle & (kind_original == 2'd0) & (kind_mutant == 2'd0)));
endmodule

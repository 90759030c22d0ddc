// Replay sequencer pair

// Wire one side as in bingol_urc
module replay_side #(parameter bit MUTANT = 0) (
  input  logic clk, input logic rst, input logic scan_en,
  input  logic east_pkt_seen, east_sum_seen, east_rfail, west_pkt_seen, west_sum_seen, west_rfail,
  input  logic enable, work_dir, input logic [1:0] role_east, role_west,
  input  logic [19:0] watchdog, replay_window,
  input  logic [15:0][1:0] slot_state, input logic [15:0][19:0] slot_done_time,
  input  logic [15:0][31:0] slot_ts, input logic [19:0] now,
  input  logic sob_now, input logic [3:0] sob_now_carrier, input logic sob_next,
  input  logic [3:0] sob_next_carrier,
  input  logic east_unpack_idle, east_fifo_valid, east_tx_idle, west_unpack_idle, west_fifo_valid,
  input  logic west_tx_idle, east_stream_active, west_stream_active, east_stream_pending, west_stream_pending,
  input  logic east_align_busy, west_align_busy,
  input  logic [7:0] own_mask, input logic [15:0][7:0] slot_head_mask,
  input  logic [15:0] slot_final_sent, slot_sent_e, slot_sent_w,
  input  logic ls_ready_e, ls_ready_w,
  output logic [255:0] observed
);
  logic [1:0] role_e, role_w;
  logic final_here_e, final_here_w, turn_e, turn_w, head_node, first_valid;
  logic [3:0] first_slot; logic [31:0] first_ts;
  logic replay_pending, replay_dir; logic [1:0] replay_kind; logic replay_skip_valid;
  logic [3:0] replay_skip_slot; logic [19:0] replay_time; logic replay_cancel, replay_take, replay_busy;
  logic break_e, break_w, rfail_tx_e, rfail_tx_w, gate_east, gate_west, gate_align, align_open, gate_replay;
  logic [11:0] status; logic cnt_break_e, cnt_break_w;
  logic ls_valid_e, ls_valid_w; logic [3:0] ls_carrier; logic [31:0] ls_ts; logic [7:0] ls_mask; logic ls_final;
  logic replay_clk;

  protection_ctrl u_prot (.*);

  clock_gate u_cg_replay (.clk(clk), .enable(gate_replay), .test_enable(scan_en), .gclk(replay_clk));

  if (MUTANT) begin : g_mutant
    replay_seq_mutant u_replay (.clk(replay_clk), .*);
  end else begin : g_original
    replay_seq u_replay (.clk(replay_clk), .*);
  end

  assign observed = {role_e, role_w, final_here_e, final_here_w, turn_e, turn_w, head_node, first_valid,
    first_slot, first_ts, break_e, break_w, rfail_tx_e, rfail_tx_w, gate_east, gate_west, gate_align,
    align_open, gate_replay, status, cnt_break_e, cnt_break_w, replay_pending, replay_dir, replay_kind, replay_skip_valid,
    replay_skip_slot, replay_time, replay_cancel, replay_take, replay_busy,
    ls_valid_e, ls_valid_w, ls_carrier, ls_ts, ls_mask, ls_final};
endmodule

// Compare original and mutant
module replay_pair (
  input  logic clk, input logic rst,
  input  logic east_pkt_seen, east_sum_seen, east_rfail, west_pkt_seen, west_sum_seen, west_rfail,
  input  logic enable, work_dir, input logic [1:0] role_east, role_west,
  input  logic [19:0] watchdog, replay_window,
  input  logic [15:0][1:0] slot_state, input logic [15:0][19:0] slot_done_time,
  input  logic [15:0][31:0] slot_ts, input logic [19:0] now,
  input  logic sob_now, input logic [3:0] sob_now_carrier, input logic sob_next,
  input  logic [3:0] sob_next_carrier,
  input  logic east_unpack_idle, east_fifo_valid, east_tx_idle, west_unpack_idle, west_fifo_valid,
  input  logic west_tx_idle, east_stream_active, west_stream_active, east_stream_pending, west_stream_pending,
  input  logic east_align_busy, west_align_busy,
  input  logic [7:0] own_mask, input logic [15:0][7:0] slot_head_mask,
  input  logic [15:0] slot_final_sent, slot_sent_e, slot_sent_w,
  input  logic ls_ready_e, ls_ready_w,
  output logic trigger
);
  logic [255:0] observed_original, observed_mutant;
  logic scan_en;

  // Hold scan off, since the gated flops become enable flops only with SE low
  assign scan_en = 1'b0;

  replay_side #(.MUTANT(0)) u_original (.observed(observed_original), .*);
  replay_side #(.MUTANT(1)) u_mutant (.observed(observed_mutant), .*);
  assign trigger = observed_original != observed_mutant;
endmodule


// Bingol-URC uplink ring combining node

module bingol_urc
  import bingol_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                core_clk,
  input  logic                core_rst_n,

  input  logic                east_rx_clk,
  input  logic                east_rx_rst_n,
  input  logic [255:0]        east_rx_data,
  input  logic                east_rx_valid,
  input  logic                east_rx_sop,
  input  logic                east_rx_eop,
  input  logic                east_rx_error,

  input  logic                west_rx_clk,
  input  logic                west_rx_rst_n,
  input  logic [255:0]        west_rx_data,
  input  logic                west_rx_valid,
  input  logic                west_rx_sop,
  input  logic                west_rx_eop,
  input  logic                west_rx_error,

  input  logic                ring_tx_clk,
  input  logic                ring_tx_rst_n,
  output logic [255:0]        east_tx_data,
  output logic                east_tx_valid,
  output logic                east_tx_sop,
  output logic                east_tx_eop,
  input  logic                east_tx_ready,
  output logic [255:0]        west_tx_data,
  output logic                west_tx_valid,
  output logic                west_tx_sop,
  output logic                west_tx_eop,
  input  logic                west_tx_ready,

  input  logic [32*LANES-1:0] dfe_data,
  input  logic [3:0]          dfe_carrier,
  input  logic                dfe_sob,
  input  logic [31:0]         dfe_ts,
  input  logic                dfe_valid,
  output logic                dfe_ready,

  input  logic                reg_clk,
  input  logic                reg_rst_n,
  input  logic [7:0]          reg_in_data,
  input  logic                reg_in_valid,
  output logic [7:0]          reg_out_data,
  output logic                reg_out_valid,
  output logic                reg_irq,

  input  logic                scan_en,
  input  logic [11:0]         scan_in,
  output logic [11:0]         scan_out
);

  // Scan chains are stitched in the flow, which drives scan_out from the chain ends.
  logic [11:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // synchronise resets
  logic core_rst;
  logic east_rx_rst;
  logic west_rx_rst;
  logic ring_tx_rst;
  logic reg_rst;

  reset_sync u_rst_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst(core_rst)
  );

  reset_sync u_rst_erx (
    .clk(east_rx_clk),
    .rst_n(east_rx_rst_n),
    .rst(east_rx_rst)
  );

  reset_sync u_rst_wrx (
    .clk(west_rx_clk),
    .rst_n(west_rx_rst_n),
    .rst(west_rx_rst)
  );

  reset_sync u_rst_tx (
    .clk(ring_tx_clk),
    .rst_n(ring_tx_rst_n),
    .rst(ring_tx_rst)
  );

  reset_sync u_rst_reg (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .rst(reg_rst)
  );

  // core reset, registered once per unit
  // The synchroniser sits by the clock pin at the south edge and would otherwise drive the
  // synchronous reset of every core unit across the die in one cycle. One more flop per unit
  // turns that wire into a flop-to-flop path and starts each reset tree next to its unit.
  // The ingress keeps the synchroniser's own output: it sits beside it at the south edge, and
  // dfe_ready must fall in the first edge of a core reset.
  localparam int UNIT_HISTORY = 0;
  localparam int UNIT_RX_E = 1;
  localparam int UNIT_RX_W = 2;
  localparam int UNIT_UNPACK_E = 3;
  localparam int UNIT_UNPACK_W = 4;
  localparam int UNIT_ALIGN_E = 5;
  localparam int UNIT_COMB_E = 6;
  localparam int UNIT_ALIGN_W = 7;
  localparam int UNIT_COMB_W = 8;
  localparam int UNIT_TX_E = 9;
  localparam int UNIT_TX_W = 10;
  localparam int UNIT_PROT = 11;
  localparam int UNIT_REPLAY = 12;
  localparam int UNIT_REG_FILE = 13;
  localparam int CORE_UNITS = 14;

  logic [CORE_UNITS-1:0] core_rst_unit;

  for (genvar unit = 0; unit < CORE_UNITS; unit++) begin : g_core_rst
    reset_pipe u_rst_pipe (
      .clk(core_clk),
      .rst_in(core_rst),
      .rst_out(core_rst_unit[unit])
    );
  end

  // gate the regional clocks
  logic gate_east;
  logic gate_west;
  logic gate_align;
  logic align_open;
  logic gate_replay;
  logic east_clk;
  logic west_clk;
  logic align_clk;
  logic replay_clk;

  clock_gate u_cg_east (
    .clk(core_clk),
    .enable(gate_east),
    .test_enable(scan_en),
    .gclk(east_clk)
  );

  clock_gate u_cg_west (
    .clk(core_clk),
    .enable(gate_west),
    .test_enable(scan_en),
    .gclk(west_clk)
  );

  clock_gate u_cg_align (
    .clk(core_clk),
    .enable(gate_align),
    .test_enable(scan_en),
    .gclk(align_clk)
  );

  clock_gate u_cg_replay (
    .clk(core_clk),
    .enable(gate_replay),
    .test_enable(scan_en),
    .gclk(replay_clk)
  );

  // configuration
  logic [2:0]  node_index;
  logic [2:0]  ring_size_m1;
  logic [7:0]  own_mask;
  logic [2:0]  head_index;
  logic        work_dir;
  logic [1:0]  role_east;
  logic [1:0]  role_west;
  logic        enable;
  logic [2:0]  shift;
  logic [19:0] watchdog;
  logic [11:0] idle_interval;
  logic [19:0] replay_window;
  logic [15:0] local_wait;
  logic [19:0] final_wait;
  logic [11:0] status;
  logic [15:0] count_inc_a;
  logic [15:0] count_inc_b;
  logic [2:0]  unused_head_index;

  assign unused_head_index = head_index;

  // ingress to history stream
  logic         ingress_valid;
  logic         ingress_ready;
  logic         ingress_write;
  logic         ingress_drop;
  logic [3:0]   ingress_drop_carrier;
  logic         ingress_sob;
  logic         ingress_last;
  logic [3:0]   ingress_carrier;
  logic [5:0]   ingress_word;
  logic [31:0]  ingress_ts;
  logic [127:0] ingress_data;
  logic         ingress_drop_pulse;
  logic         sob_next;
  logic [3:0]   sob_next_carrier;

  // history slot table
  logic [15:0][31:0] slot_ts;
  logic [15:0][1:0]  slot_state;
  logic [15:0][19:0] slot_done_time;
  logic [15:0][7:0]  slot_head_mask;
  logic [15:0]       slot_final_sent;
  logic [15:0]       slot_sent_e;
  logic [15:0]       slot_sent_w;
  logic [19:0]       now;
  logic              done_valid;
  logic [3:0]        done_carrier;
  logic [31:0]       unused_done_ts;
  logic              final_lost;

  // ring receive to the core domain
  logic         rx_e_pkt_seen;
  logic         rx_e_sum_seen;
  logic         rx_e_rfail;
  logic         rx_e_rd_en;
  logic         rx_e_rd_valid;
  logic [1:0]   rx_e_rd_kind;
  logic         rx_e_rd_last;
  logic         rx_e_rd_err;
  logic [255:0] rx_e_rd_data;
  logic         rx_e_flush;
  logic         rx_w_pkt_seen;
  logic         rx_w_sum_seen;
  logic         rx_w_rfail;
  logic         rx_w_rd_en;
  logic         rx_w_rd_valid;
  logic [1:0]   rx_w_rd_kind;
  logic         rx_w_rd_last;
  logic         rx_w_rd_err;
  logic [255:0] rx_w_rd_data;
  logic         rx_w_flush;

  // protection
  logic [1:0]  role_e;
  logic [1:0]  role_w;
  logic        final_here_e;
  logic        final_here_w;
  logic        hold_reverse_e;
  logic        hold_reverse_w;
  logic        turn_e;
  logic        turn_w;
  logic        head_node;
  logic        first_valid;
  logic [3:0]  first_slot;
  logic [31:0] first_ts;
  logic        replay_pending;
  logic        replay_dir;
  logic [1:0]  replay_kind;
  logic        replay_skip_valid;
  logic [3:0]  replay_skip_slot;
  logic [19:0] replay_time;
  logic        replay_cancel;
  logic        replay_take;
  logic        replay_busy;
  logic        break_e;
  logic        break_w;
  logic        rfail_tx_e;
  logic        rfail_tx_w;
  logic        cnt_break_e;
  logic        cnt_break_w;

  // backlog stream
  logic        ls_valid_e;
  logic        ls_valid_w;
  logic [3:0]  ls_carrier;
  logic [31:0] ls_ts;
  logic [7:0]  ls_mask;
  logic        ls_final;
  logic        ls_ready_e;
  logic        ls_ready_w;

  // per direction: unpack, aligner, combiner, transmit
  logic         e_hdr_valid;
  logic [31:0]  e_hdr_ts;
  logic [3:0]   e_hdr_carrier;
  logic [7:0]   e_hdr_mask;
  logic         e_hdr_final;
  logic [2:0]   e_hdr_slot;
  logic         e_word_valid;
  logic [2:0]   e_word_slot;
  logic [5:0]   e_word_index;
  logic [127:0] e_word_data;
  logic         e_end_valid;
  logic [2:0]   e_end_slot;
  logic         e_end_ok;
  logic         e_hdr_err;
  logic         e_drop_overflow;
  logic         e_align_full;
  logic [2:0]   e_align_slot;
  logic         e_align_busy;
  logic         e_unpack_idle;
  logic         unused_e_pkt_err;
  logic         w_hdr_valid;
  logic [31:0]  w_hdr_ts;
  logic [3:0]   w_hdr_carrier;
  logic [7:0]   w_hdr_mask;
  logic         w_hdr_final;
  logic [2:0]   w_hdr_slot;
  logic         w_word_valid;
  logic [2:0]   w_word_slot;
  logic [5:0]   w_word_index;
  logic [127:0] w_word_data;
  logic         w_end_valid;
  logic [2:0]   w_end_slot;
  logic         w_end_ok;
  logic         w_hdr_err;
  logic         w_drop_overflow;
  logic         w_align_full;
  logic [2:0]   w_align_slot;
  logic         w_align_busy;
  logic         w_unpack_idle;
  logic         unused_w_pkt_err;

  logic         e_tx_room;
  logic         e_pkt_start;
  logic [31:0]  e_pkt_ts;
  logic [3:0]   e_pkt_carrier;
  logic [7:0]   e_pkt_mask;
  logic         e_pkt_final;
  logic         e_pkt_word_valid;
  logic [127:0] e_pkt_word;
  logic         e_pkt_end;
  logic         e_pkt_ok;
  logic         e_tx_idle;
  logic         e_port_cross;
  logic         e_cross_wait;
  logic         e_cross_busy;
  logic         e_cross_start;
  logic [31:0]  e_cross_ts;
  logic [3:0]   e_cross_carrier;
  logic [7:0]   e_cross_mask;
  logic         e_cross_final;
  logic         e_cross_word_valid;
  logic [127:0] e_cross_word;
  logic         e_cross_end;
  logic         e_cross_ok;
  logic         e_tx_start;
  logic [31:0]  e_tx_ts;
  logic [3:0]   e_tx_carrier;
  logic [7:0]   e_tx_mask;
  logic         e_tx_final;
  logic         e_tx_word_valid;
  logic [127:0] e_tx_word;
  logic         e_tx_end;
  logic         e_tx_ok;
  logic         w_tx_room;
  logic         w_pkt_start;
  logic [31:0]  w_pkt_ts;
  logic [3:0]   w_pkt_carrier;
  logic [7:0]   w_pkt_mask;
  logic         w_pkt_final;
  logic         w_pkt_word_valid;
  logic [127:0] w_pkt_word;
  logic         w_pkt_end;
  logic         w_pkt_ok;
  logic         w_tx_idle;
  logic         w_port_cross;
  logic         w_cross_wait;
  logic         w_cross_busy;
  logic         w_cross_start;
  logic [31:0]  w_cross_ts;
  logic [3:0]   w_cross_carrier;
  logic [7:0]   w_cross_mask;
  logic         w_cross_final;
  logic         w_cross_word_valid;
  logic [127:0] w_cross_word;
  logic         w_cross_end;
  logic         w_cross_ok;
  logic         w_tx_start;
  logic [31:0]  w_tx_ts;
  logic [3:0]   w_tx_carrier;
  logic [7:0]   w_tx_mask;
  logic         w_tx_final;
  logic         w_tx_word_valid;
  logic [127:0] w_tx_word;
  logic         w_tx_end;
  logic         w_tx_ok;

  logic         e_rd_req;
  logic [3:0]   e_rd_carrier;
  logic [5:0]   e_rd_word;
  logic         e_rd_gnt;
  logic         e_rd_valid;
  logic [127:0] e_rd_data;
  logic         e_wb_valid;
  logic [3:0]   e_wb_carrier;
  logic [5:0]   e_wb_word;
  logic [127:0] e_wb_data;
  logic         e_wb_ready;
  logic         e_wb_empty;
  logic         e_wb_last;
  logic [1:0]        e_rdr_active;
  logic [1:0][3:0]   e_rdr_carrier;
  logic [1:0][6:0]   e_rdr_next_word;
  logic [1:0][31:0]  e_rdr_ts;
  logic [1:0]        e_final_busy;
  logic         w_rd_req;
  logic [3:0]   w_rd_carrier;
  logic [5:0]   w_rd_word;
  logic         w_rd_gnt;
  logic         w_rd_valid;
  logic [127:0] w_rd_data;
  logic         w_wb_valid;
  logic [3:0]   w_wb_carrier;
  logic [5:0]   w_wb_word;
  logic [127:0] w_wb_data;
  logic         w_wb_ready;
  logic         w_wb_empty;
  logic         w_wb_last;
  logic [1:0]        w_rdr_active;
  logic [1:0][3:0]   w_rdr_carrier;
  logic [1:0][6:0]   w_rdr_next_word;
  logic [1:0][31:0]  w_rdr_ts;
  logic [1:0]        w_final_busy;

  logic         e_mask_or_valid;
  logic [3:0]   e_mask_or_carrier;
  logic [31:0]  e_mask_or_ts;
  logic [7:0]   e_mask_or_bits;
  logic         e_final_sent_set;
  logic [3:0]   e_final_sent_carrier;
  logic [31:0]  e_final_sent_ts;
  logic         e_sent_set;
  logic [3:0]   e_sent_carrier;
  logic [31:0]  e_sent_ts;
  logic         w_mask_or_valid;
  logic [3:0]   w_mask_or_carrier;
  logic [31:0]  w_mask_or_ts;
  logic [7:0]   w_mask_or_bits;
  logic         w_final_sent_set;
  logic [3:0]   w_final_sent_carrier;
  logic [31:0]  w_final_sent_ts;
  logic         w_sent_set;
  logic [3:0]   w_sent_carrier;
  logic [31:0]  w_sent_ts;

  logic         e_merge_busy;
  logic         e_drain_busy;
  logic [31:0]  e_drain_ts;
  logic [3:0]   e_drain_carrier;
  logic [31:0]  e_merge_ts;
  logic [3:0]   e_merge_carrier;
  logic         w_merge_busy;
  logic         w_drain_busy;
  logic [31:0]  w_drain_ts;
  logic [3:0]   w_drain_carrier;
  logic [31:0]  w_merge_ts;
  logic [3:0]   w_merge_carrier;

  logic         e_cmd_valid;
  logic         e_cmd_ready;
  logic [1:0]   e_cmd_kind;
  logic [3:0]   e_cmd_carrier;
  logic [31:0]  e_cmd_ts;
  logic [7:0]   e_cmd_mask;
  logic [7:0]   e_cmd_pass_mask;
  logic         e_cmd_final;
  logic         e_cmd_cross;
  logic         e_stream_abort;
  logic         e_abort_all;
  logic         e_stream_settled;
  logic         e_stream_pending;
  logic         e_release_remote;
  logic         e_stream_done;
  logic         e_stream_ending;
  logic         e_stream_stale;
  logic         e_stream_started;
  logic         e_final_left;
  logic         e_final_pending;
  logic [3:0]   e_pending_carrier;
  logic [31:0]  e_pending_ts;
  logic         e_cross_pending;
  logic         e_final_due;
  logic         e_final_queued;
  logic [3:0]   e_queued_carrier;
  logic         e_final_ready;
  logic         e_ready_partial;
  logic [15:0]  e_owed_slots;
  logic         e_operand_first;
  logic         e_rem_push;
  logic [127:0] e_rem_data;
  logic         e_rem_flush;
  logic         e_rem_cancel;
  logic [3:0]   e_rem_cancel_count;
  logic [3:0]   e_rem_count;
  logic         e_rem_overflow;
  logic         w_cmd_valid;
  logic         w_cmd_ready;
  logic [1:0]   w_cmd_kind;
  logic [3:0]   w_cmd_carrier;
  logic [31:0]  w_cmd_ts;
  logic [7:0]   w_cmd_mask;
  logic [7:0]   w_cmd_pass_mask;
  logic         w_cmd_final;
  logic         w_cmd_cross;
  logic         w_stream_abort;
  logic         w_abort_all;
  logic         w_stream_settled;
  logic         w_stream_pending;
  logic         w_release_remote;
  logic         w_stream_done;
  logic         w_stream_ending;
  logic         w_stream_stale;
  logic         w_stream_started;
  logic         w_final_left;
  logic         w_final_pending;
  logic [3:0]   w_pending_carrier;
  logic [31:0]  w_pending_ts;
  logic         w_cross_pending;
  logic         w_final_due;
  logic         w_final_queued;
  logic [3:0]   w_queued_carrier;
  logic         w_final_ready;
  logic         w_ready_partial;
  logic [15:0]  w_owed_slots;
  logic         w_operand_first;
  logic         w_rem_push;
  logic [127:0] w_rem_data;
  logic         w_rem_flush;
  logic         w_rem_cancel;
  logic [3:0]   w_rem_cancel_count;
  logic [3:0]   w_rem_count;
  logic         w_rem_overflow;

  logic         e_late_local;
  logic         e_missing_local;
  logic         e_drop;
  logic         e_overlap;
  logic         e_final_incomplete;
  logic         e_align_overflow;
  logic         e_rx_err;
  logic         e_replay;
  logic         w_late_local;
  logic         w_missing_local;
  logic         w_drop;
  logic         w_overlap;
  logic         w_final_incomplete;
  logic         w_align_overflow;
  logic         w_rx_err;
  logic         w_replay;

  // local ingress and history (ungated)
  local_ingress #(
    .LANES(LANES)
  ) u_ingress (
    .clk(core_clk),
    .rst(core_rst),
    .dfe_data(dfe_data),
    .dfe_carrier(dfe_carrier),
    .dfe_sob(dfe_sob),
    .dfe_ts(dfe_ts),
    .dfe_valid(dfe_valid),
    .dfe_ready(dfe_ready),
    .shift(shift),
    .drop_pulse(ingress_drop_pulse),
    .sob_next(sob_next),
    .sob_next_carrier(sob_next_carrier),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .ingress_write(ingress_write),
    .ingress_drop(ingress_drop),
    .ingress_drop_carrier(ingress_drop_carrier),
    .ingress_sob(ingress_sob),
    .ingress_last(ingress_last),
    .ingress_carrier(ingress_carrier),
    .ingress_word(ingress_word),
    .ingress_ts(ingress_ts),
    .ingress_data(ingress_data)
  );

  local_history u_history (
    .clk(core_clk),
    .rst(core_rst_unit[UNIT_HISTORY]),
    .node_index(node_index),
    .work_dir(work_dir),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .ingress_write(ingress_write),
    .ingress_drop(ingress_drop),
    .ingress_drop_carrier(ingress_drop_carrier),
    .ingress_sob(ingress_sob),
    .ingress_last(ingress_last),
    .ingress_carrier(ingress_carrier),
    .ingress_word(ingress_word),
    .ingress_ts(ingress_ts),
    .ingress_data(ingress_data),
    .e_rd_req(e_rd_req),
    .e_rd_carrier(e_rd_carrier),
    .e_rd_word(e_rd_word),
    .e_rd_gnt(e_rd_gnt),
    .e_rd_valid(e_rd_valid),
    .e_rd_data(e_rd_data),
    .w_rd_req(w_rd_req),
    .w_rd_carrier(w_rd_carrier),
    .w_rd_word(w_rd_word),
    .w_rd_gnt(w_rd_gnt),
    .w_rd_valid(w_rd_valid),
    .w_rd_data(w_rd_data),
    .e_wb_valid(e_wb_valid),
    .e_wb_carrier(e_wb_carrier),
    .e_wb_word(e_wb_word),
    .e_wb_data(e_wb_data),
    .e_wb_ready(e_wb_ready),
    .e_wb_empty(e_wb_empty),
    .e_wb_last(e_wb_last),
    .w_wb_valid(w_wb_valid),
    .w_wb_carrier(w_wb_carrier),
    .w_wb_word(w_wb_word),
    .w_wb_data(w_wb_data),
    .w_wb_ready(w_wb_ready),
    .w_wb_empty(w_wb_empty),
    .w_wb_last(w_wb_last),
    .e_rdr_active(e_rdr_active),
    .e_rdr_carrier(e_rdr_carrier),
    .e_rdr_next_word(e_rdr_next_word),
    .e_rdr_ts(e_rdr_ts),
    .e_final_busy(e_final_busy),
    .w_rdr_active(w_rdr_active),
    .w_rdr_carrier(w_rdr_carrier),
    .w_rdr_next_word(w_rdr_next_word),
    .w_rdr_ts(w_rdr_ts),
    .w_final_busy(w_final_busy),
    .e_mask_or_valid(e_mask_or_valid),
    .e_mask_or_carrier(e_mask_or_carrier),
    .e_mask_or_ts(e_mask_or_ts),
    .e_mask_or_bits(e_mask_or_bits),
    .w_mask_or_valid(w_mask_or_valid),
    .w_mask_or_carrier(w_mask_or_carrier),
    .w_mask_or_ts(w_mask_or_ts),
    .w_mask_or_bits(w_mask_or_bits),
    .e_final_sent_set(e_final_sent_set),
    .e_final_sent_carrier(e_final_sent_carrier),
    .e_final_sent_ts(e_final_sent_ts),
    .w_final_sent_set(w_final_sent_set),
    .w_final_sent_carrier(w_final_sent_carrier),
    .w_final_sent_ts(w_final_sent_ts),
    .e_sent_set(e_sent_set),
    .e_sent_carrier(e_sent_carrier),
    .e_sent_ts(e_sent_ts),
    .w_sent_set(w_sent_set),
    .w_sent_carrier(w_sent_carrier),
    .w_sent_ts(w_sent_ts),
    .slot_ts(slot_ts),
    .slot_state(slot_state),
    .slot_done_time(slot_done_time),
    .slot_head_mask(slot_head_mask),
    .slot_final_sent(slot_final_sent),
    .slot_sent_e(slot_sent_e),
    .slot_sent_w(slot_sent_w),
    .now(now),
    .done_valid(done_valid),
    .done_carrier(done_carrier),
    .done_ts(unused_done_ts),
    .final_lost(final_lost)
  );

  // ring receive ports; the FIFO read side runs on the ungated core clock
  ring_rx u_rx_e (
    .rx_clk(east_rx_clk),
    .rx_rst(east_rx_rst),
    .rx_data(east_rx_data),
    .rx_valid(east_rx_valid),
    .rx_sop(east_rx_sop),
    .rx_eop(east_rx_eop),
    .rx_error(east_rx_error),
    .rx_pkt_seen(rx_e_pkt_seen),
    .rx_sum_seen(rx_e_sum_seen),
    .rx_rfail(rx_e_rfail),
    .core_clk(core_clk),
    .core_rst(core_rst_unit[UNIT_RX_E]),
    .core_rd_en(rx_e_rd_en),
    .core_rd_valid(rx_e_rd_valid),
    .core_rd_kind(rx_e_rd_kind),
    .core_rd_last(rx_e_rd_last),
    .core_rd_err(rx_e_rd_err),
    .core_rd_data(rx_e_rd_data),
    .core_flush(rx_e_flush)
  );

  ring_rx u_rx_w (
    .rx_clk(west_rx_clk),
    .rx_rst(west_rx_rst),
    .rx_data(west_rx_data),
    .rx_valid(west_rx_valid),
    .rx_sop(west_rx_sop),
    .rx_eop(west_rx_eop),
    .rx_error(west_rx_error),
    .rx_pkt_seen(rx_w_pkt_seen),
    .rx_sum_seen(rx_w_sum_seen),
    .rx_rfail(rx_w_rfail),
    .core_clk(core_clk),
    .core_rst(core_rst_unit[UNIT_RX_W]),
    .core_rd_en(rx_w_rd_en),
    .core_rd_valid(rx_w_rd_valid),
    .core_rd_kind(rx_w_rd_kind),
    .core_rd_last(rx_w_rd_last),
    .core_rd_err(rx_w_rd_err),
    .core_rd_data(rx_w_rd_data),
    .core_flush(rx_w_flush)
  );

  // eastbound unpack reads the west receive port (east side region)
  rx_unpack u_unpack_e (
    .clk(east_clk),
    .rst(core_rst_unit[UNIT_UNPACK_E]),
    .clock_on(gate_east),
    .align_on(align_open),
    .fifo_valid(rx_w_rd_valid),
    .fifo_kind(rx_w_rd_kind),
    .fifo_last(rx_w_rd_last),
    .fifo_err(rx_w_rd_err),
    .fifo_data(rx_w_rd_data),
    .fifo_flush(rx_w_flush),
    .fifo_rd_en(rx_w_rd_en),
    .port_break(cnt_break_w),
    .align_full(e_align_full),
    .align_slot(e_align_slot),
    .hdr_valid(e_hdr_valid),
    .hdr_ts(e_hdr_ts),
    .hdr_carrier(e_hdr_carrier),
    .hdr_mask(e_hdr_mask),
    .hdr_final(e_hdr_final),
    .hdr_slot(e_hdr_slot),
    .word_valid(e_word_valid),
    .word_slot(e_word_slot),
    .word_index(e_word_index),
    .word_data(e_word_data),
    .end_valid(e_end_valid),
    .end_slot(e_end_slot),
    .end_ok(e_end_ok),
    .hdr_err(e_hdr_err),
    .pkt_err(unused_e_pkt_err),
    .drop_overflow(e_drop_overflow),
    .idle(e_unpack_idle)
  );

  // westbound unpack reads the east receive port (west side region)
  rx_unpack u_unpack_w (
    .clk(west_clk),
    .rst(core_rst_unit[UNIT_UNPACK_W]),
    .clock_on(gate_west),
    .align_on(align_open),
    .fifo_valid(rx_e_rd_valid),
    .fifo_kind(rx_e_rd_kind),
    .fifo_last(rx_e_rd_last),
    .fifo_err(rx_e_rd_err),
    .fifo_data(rx_e_rd_data),
    .fifo_flush(rx_e_flush),
    .fifo_rd_en(rx_e_rd_en),
    .port_break(cnt_break_e),
    .align_full(w_align_full),
    .align_slot(w_align_slot),
    .hdr_valid(w_hdr_valid),
    .hdr_ts(w_hdr_ts),
    .hdr_carrier(w_hdr_carrier),
    .hdr_mask(w_hdr_mask),
    .hdr_final(w_hdr_final),
    .hdr_slot(w_hdr_slot),
    .word_valid(w_word_valid),
    .word_slot(w_word_slot),
    .word_index(w_word_index),
    .word_data(w_word_data),
    .end_valid(w_end_valid),
    .end_slot(w_end_slot),
    .end_ok(w_end_ok),
    .hdr_err(w_hdr_err),
    .pkt_err(unused_w_pkt_err),
    .drop_overflow(w_drop_overflow),
    .idle(w_unpack_idle)
  );

  // eastbound aligner and combiner (aligner and combiner region)
  ts_aligner #(
    .LANES(LANES),
    .DIRECTION(0)
  ) u_align_e (
    .clk(align_clk),
    .rst(core_rst_unit[UNIT_ALIGN_E]),
    .enable(enable),
    .node_index(node_index),
    .ring_size_m1(ring_size_m1),
    .local_wait(local_wait),
    .final_wait(final_wait),
    .role(role_e),
    .final_here(final_here_e),
    .hold_reverse(hold_reverse_e),
    .turn(turn_e),
    .first_valid(first_valid),
    .first_slot(first_slot),
    .first_ts(first_ts),
    .replay_busy(replay_busy & ~replay_dir),
    .other_replay_busy(replay_busy & replay_dir),
    .ls_valid(ls_valid_e),
    .ls_carrier(ls_carrier),
    .ls_ts(ls_ts),
    .ls_mask(ls_mask),
    .ls_final(ls_final),
    .ls_ready(ls_ready_e),
    .hdr_valid(e_hdr_valid),
    .hdr_ts(e_hdr_ts),
    .hdr_carrier(e_hdr_carrier),
    .hdr_mask(e_hdr_mask),
    .hdr_final(e_hdr_final),
    .hdr_slot(e_hdr_slot),
    .word_valid(e_word_valid),
    .word_slot(e_word_slot),
    .word_index(e_word_index),
    .word_data(e_word_data),
    .end_valid(e_end_valid),
    .end_slot(e_end_slot),
    .end_ok(e_end_ok),
    .drop_overflow(e_drop_overflow),
    .align_full(e_align_full),
    .align_busy(e_align_busy),
    .align_slot(e_align_slot),
    .tx_room(e_tx_room),
    .slot_ts(slot_ts),
    .slot_state(slot_state),
    .slot_done_time(slot_done_time),
    .slot_head_mask(slot_head_mask),
    .slot_final_sent(slot_final_sent),
    .slot_sent(slot_sent_e),
    .now(now),
    .done_valid(done_valid),
    .done_carrier(done_carrier),
    .wb_empty(e_wb_empty),
    .wb_last(e_wb_last),
    .mask_or_valid(e_mask_or_valid),
    .mask_or_carrier(e_mask_or_carrier),
    .mask_or_ts(e_mask_or_ts),
    .mask_or_bits(e_mask_or_bits),
    .final_sent_set(e_final_sent_set),
    .final_sent_carrier(e_final_sent_carrier),
    .final_sent_ts(e_final_sent_ts),
    .sent_set(e_sent_set),
    .sent_carrier(e_sent_carrier),
    .sent_ts(e_sent_ts),
    .merge_busy(e_merge_busy),
    .merge_ts(e_merge_ts),
    .merge_carrier(e_merge_carrier),
    .other_merge_busy(w_merge_busy),
    .other_merge_ts(w_merge_ts),
    .other_merge_carrier(w_merge_carrier),
    .drain_busy(e_drain_busy),
    .drain_ts(e_drain_ts),
    .drain_carrier(e_drain_carrier),
    .other_drain_busy(w_drain_busy),
    .other_drain_ts(w_drain_ts),
    .other_drain_carrier(w_drain_carrier),
    .final_left(e_final_left),
    .final_pending(e_final_pending),
    .pending_carrier(e_pending_carrier),
    .pending_ts(e_pending_ts),
    .cross_pending(e_cross_pending),
    .final_due(e_final_due),
    .final_queued(e_final_queued),
    .queued_carrier(e_queued_carrier),
    .other_final_queued(w_final_queued),
    .other_queued_carrier(w_queued_carrier),
    .other_final_left(w_final_left),
    .other_final_pending(w_final_pending),
    .other_cmd_carrier(w_pending_carrier),
    .other_cmd_ts(w_pending_ts),
    .other_run_carrier(w_cmd_carrier),
    .other_run_ts(w_cmd_ts),
    .final_ready(e_final_ready),
    .other_final_ready(w_final_ready),
    .ready_partial(e_ready_partial),
    .other_ready_partial(w_ready_partial),
    .owed_slots(e_owed_slots),
    .other_owed(w_owed_slots),
    .cmd_valid(e_cmd_valid),
    .cmd_ready(e_cmd_ready),
    .cmd_kind(e_cmd_kind),
    .cmd_carrier(e_cmd_carrier),
    .cmd_ts(e_cmd_ts),
    .cmd_mask(e_cmd_mask),
    .cmd_pass_mask(e_cmd_pass_mask),
    .cmd_final(e_cmd_final),
    .cmd_cross(e_cmd_cross),
    .stream_abort(e_stream_abort),
    .abort_all(e_abort_all),
    .stream_pending(e_stream_pending),
    .release_remote(e_release_remote),
    .stream_settled(e_stream_settled),
    .stream_done(e_stream_done),
    .stream_ending(e_stream_ending),
    .stream_stale(e_stream_stale),
    .stream_started(e_stream_started),
    .operand_first(e_operand_first),
    .rem_push(e_rem_push),
    .rem_data(e_rem_data),
    .rem_flush(e_rem_flush),
    .rem_cancel(e_rem_cancel),
    .rem_cancel_count(e_rem_cancel_count),
    .rem_count(e_rem_count),
    .rem_overflow(e_rem_overflow),
    .late_local(e_late_local),
    .missing_local(e_missing_local),
    .drop(e_drop),
    .overlap(e_overlap),
    .final_incomplete(e_final_incomplete),
    .align_overflow(e_align_overflow),
    .rx_err(e_rx_err),
    .replay(e_replay)
  );

  combiner #(
    .LANES(LANES)
  ) u_comb_e (
    .clk(align_clk),
    .rst(core_rst_unit[UNIT_COMB_E]),
    .cmd_valid(e_cmd_valid),
    .cmd_ready(e_cmd_ready),
    .cmd_kind(e_cmd_kind),
    .cmd_carrier(e_cmd_carrier),
    .cmd_ts(e_cmd_ts),
    .cmd_mask(e_cmd_mask),
    .cmd_pass_mask(e_cmd_pass_mask),
    .cmd_final(e_cmd_final),
    .cmd_cross(e_cmd_cross),
    .stream_abort(e_stream_abort),
    .abort_all(e_abort_all),
    .release_remote(e_release_remote),
    .stream_settled(e_stream_settled),
    .stream_done(e_stream_done),
    .stream_ending(e_stream_ending),
    .stream_stale(e_stream_stale),
    .stream_started(e_stream_started),
    .operand_first(e_operand_first),
    .rem_push(e_rem_push),
    .rem_data(e_rem_data),
    .rem_flush(e_rem_flush),
    .rem_cancel(e_rem_cancel),
    .rem_cancel_count(e_rem_cancel_count),
    .rem_count(e_rem_count),
    .rem_overflow(e_rem_overflow),
    .rd_req(e_rd_req),
    .rd_carrier(e_rd_carrier),
    .rd_word(e_rd_word),
    .rd_gnt(e_rd_gnt),
    .rd_valid(e_rd_valid),
    .rd_data(e_rd_data),
    .wb_valid(e_wb_valid),
    .wb_carrier(e_wb_carrier),
    .wb_word(e_wb_word),
    .wb_data(e_wb_data),
    .wb_ready(e_wb_ready),
    .rdr_active(e_rdr_active),
    .rdr_carrier(e_rdr_carrier),
    .rdr_next_word(e_rdr_next_word),
    .rdr_ts(e_rdr_ts),
    .final_busy(e_final_busy),
    .slot_ts(slot_ts),
    .slot_state(slot_state),
    .tx_room(e_tx_room),
    .pkt_start(e_pkt_start),
    .pkt_ts(e_pkt_ts),
    .pkt_carrier(e_pkt_carrier),
    .pkt_mask(e_pkt_mask),
    .pkt_final(e_pkt_final),
    .pkt_word_valid(e_pkt_word_valid),
    .pkt_word(e_pkt_word),
    .pkt_end(e_pkt_end),
    .pkt_ok(e_pkt_ok),
    .port_cross(e_port_cross),
    .cross_wait(e_cross_wait),
    .cross_busy(e_cross_busy),
    .other_cross_wait(w_cross_wait),
    .other_cross_busy(w_cross_busy),
    .final_due(e_final_due),
    .cross_room(w_tx_room & w_port_cross & ~w_final_due),
    .cross_start(e_cross_start),
    .cross_ts(e_cross_ts),
    .cross_carrier(e_cross_carrier),
    .cross_mask(e_cross_mask),
    .cross_final(e_cross_final),
    .cross_word_valid(e_cross_word_valid),
    .cross_word(e_cross_word),
    .cross_end(e_cross_end),
    .cross_ok(e_cross_ok)
  );

  // westbound aligner and combiner
  ts_aligner #(
    .LANES(LANES),
    .DIRECTION(1)
  ) u_align_w (
    .clk(align_clk),
    .rst(core_rst_unit[UNIT_ALIGN_W]),
    .enable(enable),
    .node_index(node_index),
    .ring_size_m1(ring_size_m1),
    .local_wait(local_wait),
    .final_wait(final_wait),
    .role(role_w),
    .final_here(final_here_w),
    .hold_reverse(hold_reverse_w),
    .turn(turn_w),
    .first_valid(first_valid),
    .first_slot(first_slot),
    .first_ts(first_ts),
    .replay_busy(replay_busy & replay_dir),
    .other_replay_busy(replay_busy & ~replay_dir),
    .ls_valid(ls_valid_w),
    .ls_carrier(ls_carrier),
    .ls_ts(ls_ts),
    .ls_mask(ls_mask),
    .ls_final(ls_final),
    .ls_ready(ls_ready_w),
    .hdr_valid(w_hdr_valid),
    .hdr_ts(w_hdr_ts),
    .hdr_carrier(w_hdr_carrier),
    .hdr_mask(w_hdr_mask),
    .hdr_final(w_hdr_final),
    .hdr_slot(w_hdr_slot),
    .word_valid(w_word_valid),
    .word_slot(w_word_slot),
    .word_index(w_word_index),
    .word_data(w_word_data),
    .end_valid(w_end_valid),
    .end_slot(w_end_slot),
    .end_ok(w_end_ok),
    .drop_overflow(w_drop_overflow),
    .align_full(w_align_full),
    .align_busy(w_align_busy),
    .align_slot(w_align_slot),
    .tx_room(w_tx_room),
    .slot_ts(slot_ts),
    .slot_state(slot_state),
    .slot_done_time(slot_done_time),
    .slot_head_mask(slot_head_mask),
    .slot_final_sent(slot_final_sent),
    .slot_sent(slot_sent_w),
    .now(now),
    .done_valid(done_valid),
    .done_carrier(done_carrier),
    .wb_empty(w_wb_empty),
    .wb_last(w_wb_last),
    .mask_or_valid(w_mask_or_valid),
    .mask_or_carrier(w_mask_or_carrier),
    .mask_or_ts(w_mask_or_ts),
    .mask_or_bits(w_mask_or_bits),
    .final_sent_set(w_final_sent_set),
    .final_sent_carrier(w_final_sent_carrier),
    .final_sent_ts(w_final_sent_ts),
    .sent_set(w_sent_set),
    .sent_carrier(w_sent_carrier),
    .sent_ts(w_sent_ts),
    .merge_busy(w_merge_busy),
    .merge_ts(w_merge_ts),
    .merge_carrier(w_merge_carrier),
    .other_merge_busy(e_merge_busy),
    .other_merge_ts(e_merge_ts),
    .other_merge_carrier(e_merge_carrier),
    .drain_busy(w_drain_busy),
    .drain_ts(w_drain_ts),
    .drain_carrier(w_drain_carrier),
    .other_drain_busy(e_drain_busy),
    .other_drain_ts(e_drain_ts),
    .other_drain_carrier(e_drain_carrier),
    .final_left(w_final_left),
    .final_pending(w_final_pending),
    .pending_carrier(w_pending_carrier),
    .pending_ts(w_pending_ts),
    .cross_pending(w_cross_pending),
    .final_due(w_final_due),
    .final_queued(w_final_queued),
    .queued_carrier(w_queued_carrier),
    .other_final_queued(e_final_queued),
    .other_queued_carrier(e_queued_carrier),
    .other_final_left(e_final_left),
    .other_final_pending(e_final_pending),
    .other_cmd_carrier(e_pending_carrier),
    .other_cmd_ts(e_pending_ts),
    .other_run_carrier(e_cmd_carrier),
    .other_run_ts(e_cmd_ts),
    .final_ready(w_final_ready),
    .other_final_ready(e_final_ready),
    .ready_partial(w_ready_partial),
    .other_ready_partial(e_ready_partial),
    .owed_slots(w_owed_slots),
    .other_owed(e_owed_slots),
    .cmd_valid(w_cmd_valid),
    .cmd_ready(w_cmd_ready),
    .cmd_kind(w_cmd_kind),
    .cmd_carrier(w_cmd_carrier),
    .cmd_ts(w_cmd_ts),
    .cmd_mask(w_cmd_mask),
    .cmd_pass_mask(w_cmd_pass_mask),
    .cmd_final(w_cmd_final),
    .cmd_cross(w_cmd_cross),
    .stream_abort(w_stream_abort),
    .abort_all(w_abort_all),
    .stream_pending(w_stream_pending),
    .release_remote(w_release_remote),
    .stream_settled(w_stream_settled),
    .stream_done(w_stream_done),
    .stream_ending(w_stream_ending),
    .stream_stale(w_stream_stale),
    .stream_started(w_stream_started),
    .operand_first(w_operand_first),
    .rem_push(w_rem_push),
    .rem_data(w_rem_data),
    .rem_flush(w_rem_flush),
    .rem_cancel(w_rem_cancel),
    .rem_cancel_count(w_rem_cancel_count),
    .rem_count(w_rem_count),
    .rem_overflow(w_rem_overflow),
    .late_local(w_late_local),
    .missing_local(w_missing_local),
    .drop(w_drop),
    .overlap(w_overlap),
    .final_incomplete(w_final_incomplete),
    .align_overflow(w_align_overflow),
    .rx_err(w_rx_err),
    .replay(w_replay)
  );

  combiner #(
    .LANES(LANES)
  ) u_comb_w (
    .clk(align_clk),
    .rst(core_rst_unit[UNIT_COMB_W]),
    .cmd_valid(w_cmd_valid),
    .cmd_ready(w_cmd_ready),
    .cmd_kind(w_cmd_kind),
    .cmd_carrier(w_cmd_carrier),
    .cmd_ts(w_cmd_ts),
    .cmd_mask(w_cmd_mask),
    .cmd_pass_mask(w_cmd_pass_mask),
    .cmd_final(w_cmd_final),
    .cmd_cross(w_cmd_cross),
    .stream_abort(w_stream_abort),
    .abort_all(w_abort_all),
    .release_remote(w_release_remote),
    .stream_settled(w_stream_settled),
    .stream_done(w_stream_done),
    .stream_ending(w_stream_ending),
    .stream_stale(w_stream_stale),
    .stream_started(w_stream_started),
    .operand_first(w_operand_first),
    .rem_push(w_rem_push),
    .rem_data(w_rem_data),
    .rem_flush(w_rem_flush),
    .rem_cancel(w_rem_cancel),
    .rem_cancel_count(w_rem_cancel_count),
    .rem_count(w_rem_count),
    .rem_overflow(w_rem_overflow),
    .rd_req(w_rd_req),
    .rd_carrier(w_rd_carrier),
    .rd_word(w_rd_word),
    .rd_gnt(w_rd_gnt),
    .rd_valid(w_rd_valid),
    .rd_data(w_rd_data),
    .wb_valid(w_wb_valid),
    .wb_carrier(w_wb_carrier),
    .wb_word(w_wb_word),
    .wb_data(w_wb_data),
    .wb_ready(w_wb_ready),
    .rdr_active(w_rdr_active),
    .rdr_carrier(w_rdr_carrier),
    .rdr_next_word(w_rdr_next_word),
    .rdr_ts(w_rdr_ts),
    .final_busy(w_final_busy),
    .slot_ts(slot_ts),
    .slot_state(slot_state),
    .tx_room(w_tx_room),
    .pkt_start(w_pkt_start),
    .pkt_ts(w_pkt_ts),
    .pkt_carrier(w_pkt_carrier),
    .pkt_mask(w_pkt_mask),
    .pkt_final(w_pkt_final),
    .pkt_word_valid(w_pkt_word_valid),
    .pkt_word(w_pkt_word),
    .pkt_end(w_pkt_end),
    .pkt_ok(w_pkt_ok),
    .port_cross(w_port_cross),
    .cross_wait(w_cross_wait),
    .cross_busy(w_cross_busy),
    .other_cross_wait(e_cross_wait),
    .other_cross_busy(e_cross_busy),
    .final_due(w_final_due),
    .cross_room(e_tx_room & e_port_cross & ~e_final_due),
    .cross_start(w_cross_start),
    .cross_ts(w_cross_ts),
    .cross_carrier(w_cross_carrier),
    .cross_mask(w_cross_mask),
    .cross_final(w_cross_final),
    .cross_word_valid(w_cross_word_valid),
    .cross_word(w_cross_word),
    .cross_end(w_cross_end),
    .cross_ok(w_cross_ok)
  );

  // take each port's packet from the own combiner, or from the other one while its cross
  // stream holds the port
  assign e_tx_start = e_pkt_start | w_cross_start;
  assign e_tx_ts = w_cross_start ? w_cross_ts : e_pkt_ts;
  assign e_tx_carrier = w_cross_start ? w_cross_carrier : e_pkt_carrier;
  assign e_tx_mask = w_cross_start ? w_cross_mask : e_pkt_mask;
  assign e_tx_final = w_cross_start ? w_cross_final : e_pkt_final;
  assign e_tx_word_valid = e_pkt_word_valid | w_cross_word_valid;
  assign e_tx_word = w_cross_word_valid ? w_cross_word : e_pkt_word;
  assign e_tx_end = e_pkt_end | w_cross_end;
  assign e_tx_ok = w_cross_end ? w_cross_ok : e_pkt_ok;

  assign w_tx_start = w_pkt_start | e_cross_start;
  assign w_tx_ts = e_cross_start ? e_cross_ts : w_pkt_ts;
  assign w_tx_carrier = e_cross_start ? e_cross_carrier : w_pkt_carrier;
  assign w_tx_mask = e_cross_start ? e_cross_mask : w_pkt_mask;
  assign w_tx_final = e_cross_start ? e_cross_final : w_pkt_final;
  assign w_tx_word_valid = w_pkt_word_valid | e_cross_word_valid;
  assign w_tx_word = e_cross_word_valid ? e_cross_word : w_pkt_word;
  assign w_tx_end = w_pkt_end | e_cross_end;
  assign w_tx_ok = e_cross_end ? e_cross_ok : w_pkt_ok;

  // transmit ports: packet buffer in the side region, FIFO write pointers ungated
  ring_tx u_tx_e (
    .core_clk(core_clk),
    .side_clk(east_clk),
    .core_rst(core_rst_unit[UNIT_TX_E]),
    .tx_room(e_tx_room),
    .pkt_start(e_tx_start),
    .pkt_ts(e_tx_ts),
    .pkt_carrier(e_tx_carrier),
    .pkt_mask(e_tx_mask),
    .pkt_final(e_tx_final),
    .pkt_word_valid(e_tx_word_valid),
    .pkt_word(e_tx_word),
    .pkt_end(e_tx_end),
    .pkt_ok(e_tx_ok),
    .rfail(rfail_tx_e),
    .idle_interval(idle_interval),
    .side_idle(e_tx_idle),
    .ring_tx_clk(ring_tx_clk),
    .ring_tx_rst(ring_tx_rst),
    .tx_data(east_tx_data),
    .tx_valid(east_tx_valid),
    .tx_sop(east_tx_sop),
    .tx_eop(east_tx_eop),
    .tx_ready(east_tx_ready)
  );

  ring_tx u_tx_w (
    .core_clk(core_clk),
    .side_clk(west_clk),
    .core_rst(core_rst_unit[UNIT_TX_W]),
    .tx_room(w_tx_room),
    .pkt_start(w_tx_start),
    .pkt_ts(w_tx_ts),
    .pkt_carrier(w_tx_carrier),
    .pkt_mask(w_tx_mask),
    .pkt_final(w_tx_final),
    .pkt_word_valid(w_tx_word_valid),
    .pkt_word(w_tx_word),
    .pkt_end(w_tx_end),
    .pkt_ok(w_tx_ok),
    .rfail(rfail_tx_w),
    .idle_interval(idle_interval),
    .side_idle(w_tx_idle),
    .ring_tx_clk(ring_tx_clk),
    .ring_tx_rst(ring_tx_rst),
    .tx_data(west_tx_data),
    .tx_valid(west_tx_valid),
    .tx_sop(west_tx_sop),
    .tx_eop(west_tx_eop),
    .tx_ready(west_tx_ready)
  );

  // protection controller (ungated)
  protection_ctrl u_prot (
    .clk(core_clk),
    .rst(core_rst_unit[UNIT_PROT]),
    .east_pkt_seen(rx_e_pkt_seen),
    .east_sum_seen(rx_e_sum_seen),
    .east_rfail(rx_e_rfail),
    .west_pkt_seen(rx_w_pkt_seen),
    .west_sum_seen(rx_w_sum_seen),
    .west_rfail(rx_w_rfail),
    .enable(enable),
    .work_dir(work_dir),
    .role_east(role_east),
    .role_west(role_west),
    .watchdog(watchdog),
    .replay_window(replay_window),
    .slot_state(slot_state),
    .slot_done_time(slot_done_time),
    .slot_ts(slot_ts),
    .now(now),
    .sob_now(ingress_valid & ingress_sob),
    .sob_now_carrier(ingress_carrier),
    .sob_next(sob_next),
    .sob_next_carrier(sob_next_carrier),
    .east_unpack_idle(e_unpack_idle),
    .east_fifo_valid(rx_w_rd_valid),
    .east_tx_idle(e_tx_idle),
    .west_unpack_idle(w_unpack_idle),
    .west_fifo_valid(rx_e_rd_valid),
    .west_tx_idle(w_tx_idle),
    .east_stream_active(|e_rdr_active),
    .west_stream_active(|w_rdr_active),
    .east_stream_pending(e_stream_pending | w_cross_pending),
    .west_stream_pending(w_stream_pending | e_cross_pending),
    .east_align_busy(e_align_busy),
    .west_align_busy(w_align_busy),
    .role_e(role_e),
    .role_w(role_w),
    .final_here_e(final_here_e),
    .final_here_w(final_here_w),
    .turn_e(turn_e),
    .turn_w(turn_w),
    .head_node(head_node),
    .first_valid(first_valid),
    .first_slot(first_slot),
    .first_ts(first_ts),
    .replay_pending(replay_pending),
    .replay_dir(replay_dir),
    .replay_kind(replay_kind),
    .replay_skip_valid(replay_skip_valid),
    .replay_skip_slot(replay_skip_slot),
    .replay_time(replay_time),
    .replay_cancel(replay_cancel),
    .replay_take(replay_take),
    .replay_busy(replay_busy),
    .break_e(break_e),
    .break_w(break_w),
    .rfail_tx_e(rfail_tx_e),
    .rfail_tx_w(rfail_tx_w),
    .gate_east(gate_east),
    .gate_west(gate_west),
    .gate_align(gate_align),
    .align_open(align_open),
    .gate_replay(gate_replay),
    .status(status),
    .cnt_break_e(cnt_break_e),
    .cnt_break_w(cnt_break_w)
  );

  // hold reverse partials at the head while the working receive port is up
  assign hold_reverse_e = head_node & work_dir & ~break_e;
  assign hold_reverse_w = head_node & ~work_dir & ~break_w;

  // replay sequencer (history and replay region)
  replay_seq u_replay (
    .clk(replay_clk),
    .rst(core_rst_unit[UNIT_REPLAY]),
    .own_mask(own_mask),
    .replay_window(replay_window),
    .slot_state(slot_state),
    .slot_done_time(slot_done_time),
    .slot_ts(slot_ts),
    .slot_head_mask(slot_head_mask),
    .slot_final_sent(slot_final_sent),
    .slot_sent_e(slot_sent_e),
    .slot_sent_w(slot_sent_w),
    .replay_pending(replay_pending),
    .replay_dir(replay_dir),
    .replay_kind(replay_kind),
    .replay_skip_valid(replay_skip_valid),
    .replay_skip_slot(replay_skip_slot),
    .replay_time(replay_time),
    .replay_cancel(replay_cancel),
    .replay_take(replay_take),
    .replay_busy(replay_busy),
    .ls_valid_e(ls_valid_e),
    .ls_valid_w(ls_valid_w),
    .ls_carrier(ls_carrier),
    .ls_ts(ls_ts),
    .ls_mask(ls_mask),
    .ls_final(ls_final),
    .ls_ready_e(ls_ready_e),
    .ls_ready_w(ls_ready_w)
  );

  // collect counter pulses in register address order
  assign count_inc_a = {
    final_lost & head_node,
    e_replay,
    cnt_break_w,
    cnt_break_e,
    e_final_incomplete,
    e_overlap,
    e_drop,
    e_missing_local,
    e_late_local,
    w_align_overflow,
    e_align_overflow,
    e_rx_err,
    w_rx_err,
    e_hdr_err,
    w_hdr_err,
    ingress_drop_pulse
  };

  assign count_inc_b = {
    1'b0,
    w_replay,
    2'd0,
    w_final_incomplete,
    w_overlap,
    w_drop,
    w_missing_local,
    w_late_local,
    7'd0
  };

  // register file and register ring node
  logic        reg_req;
  logic        reg_req_write;
  logic [7:0]  reg_req_addr;
  logic [31:0] reg_req_wdata;
  logic        reg_ack;
  logic [31:0] reg_ack_rdata;
  logic        reg_ack_error;
  logic        core_irq;

  reg_file #(
    .LANES(LANES)
  ) u_reg_file (
    .clk(core_clk),
    .rst(core_rst_unit[UNIT_REG_FILE]),
    .req(reg_req),
    .req_write(reg_req_write),
    .req_addr(reg_req_addr),
    .req_wdata(reg_req_wdata),
    .ack(reg_ack),
    .ack_rdata(reg_ack_rdata),
    .ack_error(reg_ack_error),
    .irq(core_irq),
    .node_index(node_index),
    .ring_size_m1(ring_size_m1),
    .own_mask(own_mask),
    .head_index(head_index),
    .work_dir(work_dir),
    .role_east(role_east),
    .role_west(role_west),
    .enable(enable),
    .shift(shift),
    .watchdog(watchdog),
    .idle_interval(idle_interval),
    .replay_window(replay_window),
    .local_wait(local_wait),
    .final_wait(final_wait),
    .status(status),
    .count_inc_a(count_inc_a),
    .count_inc_b(count_inc_b)
  );

  reg_ring u_reg_ring (
    .clk(reg_clk),
    .rst(reg_rst),
    .core_rst(core_rst),
    .reg_in_data(reg_in_data),
    .reg_in_valid(reg_in_valid),
    .reg_out_data(reg_out_data),
    .reg_out_valid(reg_out_valid),
    .reg_irq(reg_irq),
    .req(reg_req),
    .req_write(reg_req_write),
    .req_addr(reg_req_addr),
    .req_wdata(reg_req_wdata),
    .ack(reg_ack),
    .ack_rdata(reg_ack_rdata),
    .ack_error(reg_ack_error),
    .irq(core_irq)
  );

endmodule

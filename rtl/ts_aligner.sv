// Timestamp aligner

module ts_aligner
  import bingol_pkg::*;
#(
  parameter int LANES = 4,
  parameter int DIRECTION = 0,
  parameter int REMOTE_DEPTH = 8
) (
  input  logic clk,
  input  logic rst,

  // configuration
  input  logic enable,
  input  logic [2:0] node_index,
  input  logic [2:0] ring_size_m1,
  input  logic [15:0] local_wait,
  input  logic [19:0] final_wait,

  // protection_ctrl and replay_seq
  input  logic [1:0] role,
  input  logic final_here,
  input  logic hold_reverse,
  input  logic turn,
  input  logic first_valid,
  input  logic [3:0] first_slot,
  input  logic [31:0] first_ts,
  input  logic replay_busy,
  input  logic other_replay_busy,
  input  logic ls_valid,
  input  logic [3:0] ls_carrier,
  input  logic [31:0] ls_ts,
  input  logic [7:0] ls_mask,
  input  logic ls_final,
  output logic ls_ready,

  // rx_unpack
  input  logic hdr_valid,
  input  logic [31:0] hdr_ts,
  input  logic [3:0] hdr_carrier,
  input  logic [7:0] hdr_mask,
  input  logic hdr_final,
  input  logic [2:0] hdr_slot,
  input  logic word_valid,
  input  logic [2:0] word_slot,
  input  logic [5:0] word_index,
  input  logic [32*LANES-1:0] word_data,
  input  logic end_valid,
  input  logic [2:0] end_slot,
  input  logic end_ok,
  input  logic drop_overflow,
  output logic align_full,
  output logic align_busy,
  output logic [2:0] align_slot,

  // ring_tx
  input  logic tx_room,

  // local_history
  input  logic [CARRIERS-1:0][31:0] slot_ts,
  input  logic [CARRIERS-1:0][1:0] slot_state,
  input  logic [CARRIERS-1:0][19:0] slot_done_time,
  input  logic [CARRIERS-1:0][7:0] slot_head_mask,
  input  logic [CARRIERS-1:0] slot_final_sent,
  input  logic [CARRIERS-1:0] slot_sent,
  input  logic [19:0] now,
  input  logic done_valid,
  input  logic [3:0] done_carrier,
  input  logic wb_empty,
  input  logic wb_last,
  output logic mask_or_valid,
  output logic [3:0] mask_or_carrier,
  output logic [31:0] mask_or_ts,
  output logic [7:0] mask_or_bits,
  output logic final_sent_set,
  output logic [3:0] final_sent_carrier,
  output logic [31:0] final_sent_ts,
  output logic sent_set,
  output logic [3:0] sent_carrier,
  output logic [31:0] sent_ts,

  // MERGE interlock with the other direction
  output logic merge_busy,
  output logic [31:0] merge_ts,
  output logic [3:0] merge_carrier,
  input  logic other_merge_busy,
  input  logic [31:0] other_merge_ts,
  input  logic [3:0] other_merge_carrier,
  output logic drain_busy,
  output logic [31:0] drain_ts,
  output logic [3:0] drain_carrier,
  input  logic other_drain_busy,
  input  logic [31:0] other_drain_ts,
  input  logic [3:0] other_drain_carrier,

  // head finals of the other direction
  output logic final_left,
  output logic final_pending,
  output logic [3:0] pending_carrier,
  output logic [31:0] pending_ts,
  output logic cross_pending,
  output logic final_due,
  output logic final_queued,
  output logic [3:0] queued_carrier,
  input  logic other_final_queued,
  input  logic [3:0] other_queued_carrier,
  input  logic other_final_left,
  input  logic other_final_pending,
  input  logic [3:0] other_cmd_carrier,
  input  logic [31:0] other_cmd_ts,
  input  logic [3:0] other_run_carrier,
  input  logic [31:0] other_run_ts,
  output logic final_ready,
  input  logic other_final_ready,
  output logic ready_partial,
  input  logic other_ready_partial,
  output logic [CARRIERS-1:0] owed_slots,
  input  logic [CARRIERS-1:0] other_owed,

  // combiner
  output logic cmd_valid,
  input  logic cmd_ready,
  output logic [1:0] cmd_kind,
  output logic [3:0] cmd_carrier,
  output logic [31:0] cmd_ts,
  output logic [7:0] cmd_mask,
  output logic [7:0] cmd_pass_mask,
  output logic cmd_final,
  output logic cmd_cross,
  output logic stream_abort,
  output logic abort_all,
  output logic stream_pending,
  output logic release_remote,
  input  logic stream_settled,
  input  logic stream_done,
  input  logic stream_ending,
  input  logic stream_stale,
  input  logic stream_started,
  input  logic operand_first,
  output logic rem_push,
  output logic [32*LANES-1:0] rem_data,
  output logic rem_flush,
  output logic rem_cancel,
  output logic [3:0] rem_cancel_count,
  input  logic [3:0] rem_count,
  input  logic rem_overflow,

  // counter pulses
  output logic late_local,
  output logic missing_local,
  output logic drop,
  output logic overlap,
  output logic final_incomplete,
  output logic align_overflow,
  output logic rx_err,
  output logic replay
);

  localparam int WORD_BITS = 32 * LANES;
  localparam int TABLE_SIZE = 8;
  localparam logic [1:0] KIND_COMBINE = 2'd0;
  localparam logic [1:0] KIND_LOCAL = 2'd1;
  localparam logic [1:0] KIND_PASS = 2'd2;
  localparam logic [1:0] KIND_MERGE = 2'd3;
  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_WAIT = 2'd1;
  localparam logic [1:0] ENTRY_RUN = 2'd2;
  localparam logic [1:0] ENTRY_DONE = 2'd3;
  localparam logic [1:0] SOURCE_NONE = 2'd0;
  localparam logic [1:0] SOURCE_CUT = 2'd1;
  localparam logic [1:0] SOURCE_BANK = 2'd2;

  logic [7:0] own_mask;
  logic [7:0] full_mask;

  assign own_mask = 8'd1 << node_index;
  assign full_mask = 8'hff >> (3'd7 - ring_size_m1);

  // block table
  logic [TABLE_SIZE-1:0][1:0] entry_state;
  logic [TABLE_SIZE-1:0][1:0] state_next;
  logic [TABLE_SIZE-1:0][31:0] entry_ts;
  logic [TABLE_SIZE-1:0][3:0] entry_carrier;
  logic [TABLE_SIZE-1:0][7:0] entry_mask;
  logic [TABLE_SIZE-1:0] entry_final;
  logic [TABLE_SIZE-1:0][19:0] entry_arrival;
  logic [TABLE_SIZE-1:0] entry_ended;
  logic [TABLE_SIZE-1:0] entry_ok;
  logic [TABLE_SIZE-1:0] entry_counted;
  logic [TABLE_SIZE-1:0] entry_short;
  logic [TABLE_SIZE-1:0][TABLE_SIZE-1:0] entry_newer;
  logic [TABLE_SIZE-1:0] wait_vector;
  logic [TABLE_SIZE-1:0] plain_vector;
  logic [TABLE_SIZE-1:0] slot_open;
  logic [2:0] next_slot;
  logic [2:0] place_base;
  logic [TABLE_SIZE-1:0] held_vector;
  logic [TABLE_SIZE-1:0] newest_held;
  logic [TABLE_SIZE-1:0] release_vector;
  logic crowded;
  logic [TABLE_SIZE-1:0] entry_held;
  logic skip_phase;
  logic found_plain;
  logic found_held;
  logic take_held;
  logic [2:0] first_plain;
  logic [2:0] next_held;
  logic [2:0] held_ptr;
  logic any_wait;
  logic [2:0] first_wait;
  logic [2:0] dec_ptr;
  logic [2:0] receive_slot;
  logic [6:0] receive_words;
  logic ready_any;
  logic [2:0] ready_index;

  always_comb begin
    for (int i = 0; i < TABLE_SIZE; i++) begin
      wait_vector[i] = (entry_state[i] == ENTRY_WAIT);
      plain_vector[i] = wait_vector[i] & ~entry_held[i];
    end
  end

  // order the entries by arrival
  for (genvar i = 0; i < TABLE_SIZE; i++) begin : g_entry_order
    for (genvar j = 0; j < TABLE_SIZE; j++) begin : g_pair
      always_ff @(posedge clk) begin
        if (hdr_valid && (hdr_slot == 3'(i))) begin
          entry_newer[i][j] <= (i != j);
        end else if (hdr_valid && (hdr_slot == 3'(j))) begin
          entry_newer[i][j] <= 1'b0;
        end
      end
    end
  end

  // find the oldest waiting block that is not held
  always_comb begin
    first_plain = 3'd0;
    for (int i = 0; i < TABLE_SIZE; i++) begin
      if (plain_vector[i] && ((plain_vector & entry_newer[i]) == '0)) begin
        first_plain = first_plain | 3'(i);
      end
    end
  end

  assign found_plain = |plain_vector;

  // find the newest held entry
  for (genvar i = 0; i < TABLE_SIZE; i++) begin : g_newest_held
    logic [TABLE_SIZE-1:0] newer_than;
    for (genvar k = 0; k < TABLE_SIZE; k++) begin : g_column
      assign newer_than[k] = entry_newer[k][i];
    end
    assign held_vector[i] = wait_vector[i] & entry_held[i];
    assign newest_held[i] = held_vector[i] & ((held_vector & newer_than) == '0);
  end

  // Release the newest held partial while at most one entry is free, so that held partials never
  // fill the table. The newest most likely belongs to a block that completed after the break and
  // never crossed it, so its working partial cannot overlap.
  assign crowded = (slot_open & (slot_open - 8'd1)) == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_vector <= '0;
    end else begin
      release_vector <= crowded ? newest_held : '0;
    end
  end

  // take the held blocks in turn
  always_comb begin
    logic [2:0] index;
    next_held = held_ptr;
    found_held = 1'b0;
    for (int i = TABLE_SIZE; i >= 1; i--) begin
      index = held_ptr + 3'(i);
      if (wait_vector[index] && entry_held[index]) begin
        next_held = index;
        found_held = 1'b1;
      end
    end
  end

  // A reverse partial held at the head is decided again only in every second cycle, so that
  // the partials behind it are still served.
  always_ff @(posedge clk) begin
    if (rst) begin
      skip_phase <= 1'b0;
      held_ptr <= 3'd0;
    end else begin
      skip_phase <= ~skip_phase;
      if (take_held & ~ready_any) begin
        held_ptr <= next_held;
      end
    end
  end

  // A waiting partial of the block whose final is queued at the final port is decided ahead of
  // the others, so that it merges into that final instead of waiting behind them.
  assign take_held = found_held & (skip_phase | ~found_plain);
  assign first_wait = ready_any ? ready_index : take_held ? next_held : first_plain;

  assign any_wait = |wait_vector;

  always_ff @(posedge clk) begin
    dec_ptr <= first_wait;
  end

  // stream in the combiner
  logic run_valid;
  logic run_accepted;
  logic [1:0] run_source;
  logic run_from_table;
  logic [2:0] run_index;
  logic run_own;
  logic run_start;
  logic run_replaceable;
  logic run_head_final;
  logic run_remote_done;
  logic run_replay;
  logic run_release;
  logic run_handoff;
  logic turn_last;

  // stream handed to the combiner's older slot, kept until it is done
  logic tail_valid;
  logic tail_done;
  logic [1:0] tail_kind;
  logic tail_head_final;
  logic tail_replay;
  logic [3:0] tail_carrier;
  logic [31:0] tail_ts;
  logic [7:0] tail_mask;
  logic [7:0] tail_pass_mask;
  logic done_merge;
  logic final_hold;
  logic hold_finals;
  logic pass_counted;

  // capture of cut-through words
  logic capture_valid;
  logic capture_confirmed;
  logic [2:0] capture_slot;
  logic [3:0] capture_held;
  logic capture_push;
  logic capture_kept;
  logic capture_start;
  logic capture_cancel;

  // bank reads
  logic [6:0] bank_word;
  logic [2:0] bank_pipe;
  logic [2:0] bank_keep;
  logic [1:0] read_bank;
  logic bank_tail;
  logic run_reads_done;
  logic flush_due;
  logic flush_pending;
  logic [1:0] bank_pipe_count;
  logic bank_read;
  logic bank_write_hit;
  logic bank_credit;
  logic bank_raw_ok;
  logic bank_done;
  logic [1:0] bank_request;
  logic [1:0] bank_write;
  logic [7:0] write_address;
  logic [7:0] read_address;
  logic [WORD_BITS-1:0] bank_rdata [2];
  logic [WORD_BITS-1:0] bank_data;

  // events
  logic turn_take;
  logic bad_end;
  logic overflow_confirmed;
  logic overflow_tentative;
  logic abort_event;
  logic run_done;
  logic run_stale;
  logic stale_convert;
  logic stale_retry;
  logic retry;
  logic issue_free;

  // decision pipeline
  logic pipe_hold;
  logic p_from_hdr;
  logic p_valid;
  logic [2:0] p_index;
  logic [3:0] p_carrier;
  logic [3:0] wait_carrier;
  logic e1_valid;
  logic [2:0] e1_index;
  logic [31:0] e1_ts;
  logic [3:0] e1_carrier;
  logic [7:0] e1_mask;
  logic e1_final;
  logic [19:0] e1_arrival;
  logic [31:0] e1_slot_ts;
  logic [1:0] e1_slot_state;
  logic [7:0] e1_head_mask;
  logic [19:0] e1_done_time;
  logic [31:0] e1_diff;
  logic [31:0] e1_final_diff;
  logic [19:0] e1_elapsed;
  logic e2_valid;
  logic [2:0] e2_index;
  logic [31:0] e2_ts;
  logic [3:0] e2_carrier;
  logic [7:0] e2_mask;
  logic e2_final;
  logic e2_equal;
  logic e2_newer;
  logic e2_complete;
  logic e2_empty;
  logic e2_timeout;
  logic e2_overlap;
  logic e2_after_final;
  logic e2_alone;
  logic e2_held;
  logic e2_fills;
  logic e2_due;
  logic e2_release;
  logic e2_ready;
  logic e2_closes;
  logic [7:0] e2_sum_mask;
  logic e1_ready;
  logic e1_shared;
  logic e1_behind;
  logic [CARRIERS-1:0] e1_other_ts;
  logic [CARRIERS-1:0] e1_order_row;
  logic [CARRIERS-1:0] s1_other_ts;
  logic s2_behind;
  logic e2_shared;
  logic due_blocked;
  logic merge_send;
  logic [19:0] hold_limit;
  logic [19:0] e1_done_age;
  logic [19:0] sum_quiet;
  logic [19:0] sum_open_age;

  // decision
  logic d_valid;
  logic d_ended;
  logic d_ok;
  logic d_captured;
  logic d_drop;
  logic d_start;
  logic d_claim;
  logic d_replace;
  logic d_count_drop;
  logic d_count_overlap;
  logic d_late;
  logic d_missing;
  logic d_held;
  logic [1:0] d_kind;
  logic [7:0] d_mask;
  logic d_final;
  logic other_same_block;
  logic late_block;

  // starts
  logic claim_pending;
  logic [2:0] claim_index;
  logic claim_withdraw;
  logic issue_table;
  logic issue_claim;
  logic issue_merge;
  logic issue_replace;
  logic issue_ls;
  logic issue_request;
  logic replace_valid;
  logic replace_from_run;
  logic replace_from_table;
  logic [3:0] replace_carrier;
  logic [31:0] replace_ts;
  logic merge_drain;
  logic [2:0] merge_settle;
  logic merge_written;
  logic merge_moved;
  logic drain_done;
  logic drain_written;
  logic [2:0] drain_settle;
  logic merge_behind;
  logic [CARRIERS-1:0] drain_block;
  localparam logic [2:0] MERGE_SETTLE_CYCLES = 3'd6;

  // newest final per carrier
  logic [CARRIERS-1:0][31:0] final_ts;
  logic [CARRIERS-1:0] final_known;
  logic final_write;
  logic learn_valid;
  logic learn_newer;
  logic learn_write;
  logic [3:0] learn_carrier;
  logic [31:0] learn_ts;
  logic [31:0] learn_diff;
  logic [3:0] final_write_carrier;
  logic [31:0] final_write_ts;

  // slot scan for head finals and first-node live sends
  logic [3:0] scan_carrier;
  logic s1_valid;
  logic [3:0] s1_carrier;
  logic [1:0] s1_state;
  logic s1_final_sent;
  logic [7:0] s1_head_mask;
  logic [19:0] s1_done_time;
  logic [31:0] s1_ts;
  logic [31:0] s1_final_diff;
  logic s2_valid;
  logic [3:0] s2_carrier;
  logic s2_complete;
  logic s2_final_sent;
  logic [7:0] s2_head_mask;
  logic [19:0] s2_elapsed;
  logic s2_full;
  logic [31:0] s2_ts;
  logic s2_after_final;
  logic s2_due;
  logic s2_soon;
  logic s2_older;
  logic [19:0] s1_done_diff;
  logic [19:0] s2_done_time;
  logic [19:0] soon_limit;
  logic final_mode;
  logic head_mode;
  logic send_mode;
  logic live_mode;
  logic final_candidate;
  logic live_candidate;
  logic scan_learn;
  logic [CARRIERS-1:0] live_pending;
  logic [CARRIERS*(CARRIERS-1)/2-1:0] live_before;
  logic [CARRIERS-1:0][CARRIERS-1:0] live_older;
  logic [CARRIERS-1:0] live_ready;
  logic [CARRIERS-1:0] live_oldest;
  logic [3:0] live_pick;
  logic [CARRIERS-1:0] owed_scan;
  logic [CARRIERS-1:0] owed;
  logic [CARRIERS-1:0][CARRIERS-1:0] owed_older;
  logic [CARRIERS-1:0] owed_oldest;
  logic [CARRIERS-1:0] owed_open;
  logic [CARRIERS-1:0] order_owed;
  logic [CARRIERS-1:0][CARRIERS-1:0] order_older;
  logic [CARRIERS-1:0] final_started;
  logic slot_final_left;
  logic [CARRIERS-1:0][CARRIERS-1:0] open_older;
  logic [CARRIERS-1:0] open_oldest;
  logic [CARRIERS-1:0] s1_owed_row;
  logic s1_owed_oldest;
  logic s2_owed_oldest;
  logic [10:0] s2_owed_lead;
  logic [3:0] s2_owed_count;
  logic s3_owed;
  logic [19:0] s3_queue_age;
  logic [10:0] s3_merge_lead;
  logic [3:0] s3_carrier;
  logic s4_owed;
  logic [19:0] s4_queue_age;
  logic [3:0] s4_carrier;
  logic [TABLE_SIZE-1:0] merge_pending;
  logic [3:0] merge_count;
  logic [3:0] merge_gaps;
  logic [CARRIERS-1:0] due_slot;
  logic owed_due;
  logic [CARRIERS-1:0] press_slot;
  logic [CARRIERS-1:0] press_keep;
  logic [19:0] keep_limit;
  logic [CARRIERS-1:0] owed_last;
  logic owed_drop;
  logic [2:0] press_quiet;
  logic [CARRIERS-1:0] press_first;
  logic ready_valid;
  logic ready_queued;
  logic [3:0] ready_carrier;
  logic [31:0] ready_ts;
  logic [TABLE_SIZE-1:0] ready_next;
  logic [2:0] ready_first;
  logic partial_block;
  logic [2:0] req_settle;
  logic req_settling;
  logic queue_press;
  logic req_pressed;
  logic scan_live;
  logic s1_live;
  logic s2_live;
  logic req_valid;
  logic req_final;
  logic [3:0] req_carrier;
  logic [31:0] req_ts;
  logic [7:0] req_mask;
  logic [2:0] req_hold;
  logic req_fresh;
  logic req_recorded;
  logic final_overdue;
  logic run_overdue;
  logic tail_overdue;
  logic other_final_block;
  logic req_full;
  logic req_expired;
  logic [19:0] req_done_time;
  logic req_blocked;
  logic req_go;
  logic req_load;
  logic claim_first;

  // turn check
  logic turn_armed;
  logic [3:0] turn_age;

  // events from the combiner, the unpack and protection_ctrl
  assign turn_take = turn & enable;

  // An end pulse in the cycle that issues its entry names the entry before run_index has
  // caught up, so a running entry that has already ended bad counts as a bad end as well.
  assign bad_end = run_valid & run_from_table & (run_source != SOURCE_NONE)
    & ((end_valid & ~end_ok & (run_index == end_slot))
      | (entry_ended[run_index] & ~entry_ok[run_index]));

  // A cut-through that overflows the remote FIFO restarts from the bank. No counter records it.
  assign overflow_confirmed = rem_overflow & capture_valid & capture_confirmed;
  assign overflow_tentative = rem_overflow & capture_valid & ~capture_confirmed;

  assign abort_event = turn_take | bad_end | overflow_confirmed;

  // A pulse from the combiner in the cycle after a turn belongs to the stream that the turn
  // replaced, so it is ignored.
  assign run_done = stream_done & run_valid & ~turn_last & ~tail_valid;
  assign tail_done = stream_done & tail_valid & ~turn_last;
  assign done_merge = tail_done ? (tail_kind == KIND_MERGE) : (run_done & (cmd_kind == KIND_MERGE));
  assign run_stale = stream_stale & run_valid & ~turn_last;
  assign stale_convert = run_stale & (cmd_kind == KIND_COMBINE);
  assign stale_retry = run_stale & (cmd_kind == KIND_MERGE);
  assign retry = (stale_retry | overflow_confirmed) & ~turn_take;
  assign issue_free = (~run_valid | run_done | run_handoff) & ~claim_pending & ~abort_event & ~run_stale;

  // decision pipeline, first stage: block fields and the slot they meet
  assign p_from_hdr = hdr_valid & ~any_wait;
  assign p_valid = (p_from_hdr | any_wait) & ~pipe_hold;
  assign p_index = p_from_hdr ? hdr_slot : dec_ptr;

  // Register the carrier of the entry that dec_ptr will name, taking a header written into that
  // entry in the same cycle, so that the 16-way slot lookups start from flops.
  always_ff @(posedge clk) begin
    wait_carrier <= (hdr_valid && (hdr_slot == first_wait)) ? hdr_carrier : entry_carrier[first_wait];
  end

  assign p_carrier = p_from_hdr ? hdr_carrier : wait_carrier;

  always_ff @(posedge clk) begin
    if (rst | retry) begin
      pipe_hold <= 1'b1;
    end else begin
      pipe_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | retry) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    e1_index <= p_index;
    e1_carrier <= p_carrier;
    e1_ts <= p_from_hdr ? hdr_ts : entry_ts[dec_ptr];
    e1_mask <= p_from_hdr ? hdr_mask : entry_mask[dec_ptr];
    e1_final <= p_from_hdr ? hdr_final : entry_final[dec_ptr];
    e1_arrival <= p_from_hdr ? now : entry_arrival[dec_ptr];
    // The slot is looked up for both sources and the source chosen last, so that the search for
    // a waiting entry does not lie ahead of the 16-way lookups on the clock's path.
    e1_slot_ts <= p_from_hdr ? slot_ts[hdr_carrier] : slot_ts[wait_carrier];
    e1_slot_state <= p_from_hdr ? slot_state[hdr_carrier] : slot_state[wait_carrier];
    e1_head_mask <= p_from_hdr ? slot_head_mask[hdr_carrier] : slot_head_mask[wait_carrier];
    e1_done_time <= p_from_hdr ? slot_done_time[hdr_carrier] : slot_done_time[wait_carrier];
    e1_order_row <= order_older[p_carrier];
    for (int j = 0; j < CARRIERS; j++) begin
      e1_other_ts[j] <= slot_ts[j] != (p_from_hdr ? hdr_ts : entry_ts[dec_ptr]);
    end
  end

  // second stage: modular ts compares and the wait limit
  assign e1_diff = e1_slot_ts - e1_ts;
  assign e1_final_diff = e1_ts - final_ts[e1_carrier];
  assign e1_elapsed = now - e1_arrival;
  assign e1_done_age = now - e1_done_time;

  always_ff @(posedge clk) begin
    if (rst | retry) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    e2_index <= e1_index;
    e2_ts <= e1_ts;
    e2_carrier <= e1_carrier;
    e2_mask <= e1_mask;
    e2_final <= e1_final;
    e2_equal <= (e1_diff == 32'd0);
    e2_newer <= ~e1_diff[31] & (e1_diff != 32'd0);
    e2_complete <= (e1_slot_state == SLOT_COMPLETE);
    e2_empty <= (e1_slot_state == SLOT_EMPTY);
    e2_timeout <= (e1_elapsed >= {4'd0, local_wait});
    e2_overlap <= |(e1_mask & e1_head_mask);
    e2_after_final <= ~final_known[e1_carrier] | (~e1_final_diff[31] & (e1_final_diff != 32'd0));
    e2_alone <= (e1_head_mask == own_mask);
    e2_fills <= ((e1_mask | e1_head_mask) == full_mask);
    e2_held <= (e1_done_age < hold_limit) & (e1_done_age > sum_open_age);
    e2_due <= (e1_done_age >= final_wait);
    e2_release <= release_vector[e1_index];
    e2_ready <= e1_ready;
    e2_shared <= e1_shared;
    e2_closes <= (((e1_mask | e1_head_mask) == full_mask) & ~e1_behind) | (e1_ready & ~e1_shared);
    e2_sum_mask <= e1_mask | e1_head_mask;
  end

  // The final port may send this block's final now. While the other direction also holds a
  // partial of the block that has ended good, a MERGE here leaves the final to the later one, so
  // that the final carries both.
  assign e1_ready = press_first[e1_carrier] | (ready_valid & (ready_carrier == e1_carrier));
  assign e1_shared = other_ready_partial & (ready_carrier == e1_carrier);

  // Finals of different timestamps leave in completion order. A MERGE that fills the mask while
  // an older block of another timestamp still owes its final only merges, and the full final
  // waits for its turn. The other direction's MERGE reads the owed slots of the final port's
  // direction. The slot compares are registered with the block fields.
  assign e1_behind = (e1_order_row & e1_other_ts) != '0;

  // A reverse partial at the head waits for a working partial of its block if the block
  // completed before the current stretch of sums began, at most until FINAL_WAIT - LOCAL_WAIT
  // after completion. A turned node also replays blocks whose working partial passed the break,
  // and merging that replay first would drop the complete partial as an overlap.
  always_ff @(posedge clk) begin
    hold_limit <= (final_wait > {4'd0, local_wait}) ? final_wait - {4'd0, local_wait} : 20'd0;
  end

  // time the stretch of sums, which begins after a quiet of hold_limit cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_quiet <= '1;
      sum_open_age <= '1;
    end else begin
      if (hdr_valid && !hdr_final) begin
        sum_quiet <= '0;
      end else if (sum_quiet != '1) begin
        sum_quiet <= sum_quiet + 20'd1;
      end
      if (hdr_valid && !hdr_final && (sum_quiet >= hold_limit)) begin
        sum_open_age <= '0;
      end else if (sum_open_age != '1) begin
        sum_open_age <= sum_open_age + 20'd1;
      end
    end
  end

  // third stage: the start rule
  assign d_valid = e2_valid & (entry_state[e2_index] == ENTRY_WAIT);
  assign d_ended = entry_ended[e2_index];
  assign d_ok = entry_ok[e2_index];
  // A capture that overflows in the cycle it would be confirmed is cancelled instead, and the
  // block starts from the bank.
  assign d_captured = capture_valid & ~capture_confirmed & (capture_slot == e2_index)
    & ~rem_overflow;
  assign other_same_block = (other_merge_busy & (other_merge_ts == e2_ts)
      & (other_merge_carrier == e2_carrier))
    | (other_drain_busy & (other_drain_ts == e2_ts) & (other_drain_carrier == e2_carrier))
    | (drain_busy & (drain_ts == e2_ts) & (drain_carrier == e2_carrier));

  // A MERGE can be claimed behind the one in progress once that one has left the run, its
  // write-backs then draining under the drain record.
  assign merge_moved = merge_busy & ~claim_pending
    & (~(run_valid & (cmd_kind == KIND_MERGE)) | run_handoff);
  assign merge_behind = merge_moved & ~drain_busy
    & ~((merge_ts == e2_ts) & (merge_carrier == e2_carrier));

  // A final of the block that the other direction has issued is taken with its mask. A MERGE
  // must not write the history under it before it reads, so the partial waits and is dropped
  // once the final has left.
  assign other_final_block = other_final_pending & (other_cmd_ts == e2_ts)
    & (other_cmd_carrier == e2_carrier);

  // Past FINAL_WAIT, only a MERGE that sends the final itself goes ahead of the final, in either
  // direction. A MERGE that started after the expiry would hold the final back for a second
  // stream, and the next block can then rewrite the slot first.
  assign due_blocked = e2_due & ~send_mode;

  always_comb begin
    d_drop = 1'b0;
    d_start = 1'b0;
    d_claim = 1'b0;
    d_replace = 1'b0;
    d_count_drop = 1'b0;
    d_count_overlap = 1'b0;
    d_late = 1'b0;
    d_missing = 1'b0;
    d_held = 1'b0;
    d_kind = KIND_PASS;
    d_mask = e2_mask;
    d_final = e2_final;
    late_block = e2_newer & ~e2_empty;
    if (d_valid && !enable) begin
      d_drop = 1'b1;
    end else if (d_valid && ((role == ROLE_OFF) || (role == ROLE_FIRST)) && !e2_final) begin
      d_drop = 1'b1;
      d_count_drop = 1'b1;
    end else if (d_valid && (role == ROLE_HEAD)) begin
      // drop a partial not newer than the last final at once, otherwise wait for the end of
      // the packet, then merge, drop, or pass a late partial as final
      if (e2_final) begin
        d_drop = 1'b1;
        d_count_drop = 1'b1;
      end else if (!e2_after_final) begin
        d_drop = 1'b1;
        d_count_drop = 1'b1;
      end else if (d_ended && !d_ok) begin
        d_drop = 1'b1;
      end else if (d_ended && e2_complete && e2_equal) begin
        d_drop = e2_overlap;
        d_count_overlap = e2_overlap;
        d_held = !e2_overlap && hold_reverse && e2_alone && e2_held && !e2_release && !e2_ready;
        d_claim = !e2_overlap && (!merge_busy || merge_behind) && !other_same_block && !other_final_block && !d_held
          && !due_blocked && !(merge_send && hold_finals);
      end else if (d_ended && (late_block || e2_timeout)) begin
        // A late partial leaves as a final only on the final port. On the other port it is
        // dropped and counted, because only this direction's bank holds its words.
        d_late = late_block;
        d_missing = !late_block;
        d_final = 1'b1;
        d_start = final_here && !hold_finals;
        d_drop = !final_here;
        d_count_drop = !final_here;
      end
    end else if (d_valid) begin
      if (d_ended && !d_ok) begin
        d_drop = 1'b1;
        d_replace = !e2_final;
      end else if (e2_final) begin
        d_start = 1'b1;
      end else if (e2_complete && e2_equal) begin
        d_start = 1'b1;
        d_kind = KIND_COMBINE;
        d_mask = e2_mask | own_mask;
      end else if (late_block || e2_timeout) begin
        d_start = 1'b1;
        d_late = late_block;
        d_missing = !late_block;
      end
    end
  end

  // choose what the combiner does next
  // A final also waits while a partial of its block waits ended good in either direction, which
  // is then decided first and sends the final itself. The check lags the request's load by four
  // cycles.
  assign req_blocked = req_final & (hold_finals | drain_block[req_carrier]
    | (merge_busy & (merge_carrier == req_carrier))
    | (other_merge_busy & (other_merge_carrier == req_carrier))
    | partial_block | req_settling);

  // A head final goes ahead of the table, so that it waits for at most the stream in progress.
  // A MERGE claimed for the same carrier still goes first, and the final then carries its
  // mask. A live send stays behind the table, so that a first node keeps passing finals.
  assign claim_first = d_claim & (e2_carrier == req_carrier);
  assign req_go = req_valid & ~req_blocked & (final_mode | live_mode) & ~claim_first
    & (~req_final | req_full | req_expired | req_pressed);

  // A final past FINAL_WAIT goes ahead of the final replay, whose finals have left once
  // already and can wait within the replay window. While it waits for a MERGE of its slot,
  // only that MERGE may start, so that it waits for one stream at most.
  assign final_overdue = final_mode & req_valid & req_final & (req_expired | req_pressed);

  always_comb begin
    issue_ls = 1'b0;
    issue_table = 1'b0;
    issue_claim = 1'b0;
    issue_replace = 1'b0;
    issue_request = 1'b0;
    if (issue_free & ~turn_take) begin
      if (req_go & final_overdue) begin
        issue_request = 1'b1;
      end else if (ls_valid & ~final_overdue & ~owed_due) begin
        issue_ls = 1'b1;
      end else if (req_go & req_final) begin
        issue_request = 1'b1;
      end else if (d_start & ~final_overdue & ~owed_due) begin
        issue_table = 1'b1;
      end else if (d_claim & (~final_overdue | (e2_carrier == req_carrier)) & ~(owed_due & ~e2_due)) begin
        issue_claim = 1'b1;
      end else if (replace_valid & ~final_overdue) begin
        issue_replace = 1'b1;
      end else if (req_go) begin
        issue_request = 1'b1;
      end
    end
  end

  assign ls_ready = issue_ls;
  // Withdraw a claim that ties with the other direction's MERGE of the block, or with its
  // final of the block issued in the same cycle.
  assign claim_withdraw = claim_pending & (
    ((DIRECTION != 0) & other_merge_busy & (other_merge_ts == merge_ts)
      & (other_merge_carrier == merge_carrier))
    | (other_final_pending & (other_cmd_ts == merge_ts) & (other_cmd_carrier == merge_carrier)));
  assign issue_merge = claim_pending & ~claim_withdraw & ~abort_event;

  // drop a tentative capture that will not be cut through
  assign capture_cancel = capture_valid & ~capture_confirmed & ~rem_overflow & (
    (d_valid & d_captured & ~d_start)
    | issue_ls | issue_claim | issue_replace | issue_request
    | (issue_table & ~d_captured));

  // stream record and command
  always_comb begin
    case (run_source)
      SOURCE_CUT: run_remote_done = entry_ended[run_index];
      SOURCE_BANK: run_remote_done = bank_done;
      default: run_remote_done = 1'b1;
    endcase
  end

  assign release_remote = ~run_from_table | (entry_ended[run_index] & entry_ok[run_index]);

  // Free the entry of a bank stream once every read is issued and the packet has ended good.
  // The rest of the stream needs nothing from the entry, and a waiting partial then holds its
  // slot for LOCAL_WAIT and one stream. The run no longer counts as from the table.
  assign run_release = run_valid & run_from_table & (run_source == SOURCE_BANK) & bank_word[6]
    & entry_ended[run_index] & entry_ok[run_index];
  assign cmd_valid = run_valid & ~run_accepted;
  assign stream_pending = run_valid | tail_valid;

  // Hand the stream to the combiner's older slot once it is checked, its remote words are all
  // in the FIFO and its packet has ended good, so that the next stream can be issued while its
  // last words drain. A head final is handed over only after final_left has named it and dropped
  // a request of its slot, and no other head final is issued until it is done. A replay stream
  // is not handed over, because replay_seq offers its next block only some cycles after the
  // issue, and a new final must not pass it meanwhile.
  assign run_reads_done = (run_source == SOURCE_BANK) ? bank_word[6] : run_remote_done;
  assign run_handoff = run_valid & run_accepted & stream_settled & run_reads_done & release_remote
    & ~cmd_cross & ~run_replay & ~tail_valid & ~stream_done & ~stream_started & ~final_left
    & ~abort_event & ~run_stale & ~turn_last;
  assign final_hold = tail_valid & tail_head_final;
  assign hold_finals = final_hold | (run_handoff & run_head_final);

  always_ff @(posedge clk) begin
    if (rst | turn_take) begin
      tail_valid <= 1'b0;
    end else if (run_handoff) begin
      tail_valid <= 1'b1;
    end else if (tail_done) begin
      tail_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (run_handoff) begin
      tail_kind <= cmd_kind;
      tail_head_final <= run_head_final;
      tail_replay <= run_replay;
      tail_carrier <= cmd_carrier;
      tail_ts <= cmd_ts;
      tail_mask <= cmd_mask;
      tail_pass_mask <= cmd_pass_mask;
      tail_overdue <= run_overdue;
    end
  end

  // Mark a block sent in the cycle after its stream is issued. The combiner can take the
  // command much later while the transmit port is held off, and a backlog scan in between
  // must not pick the block again.
  always_ff @(posedge clk) begin
    if (rst) begin
      run_start <= 1'b0;
    end else begin
      run_start <= turn_take ? first_valid
        : (issue_ls | issue_table | issue_merge | issue_replace | issue_request);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_valid <= 1'b0;
      run_accepted <= 1'b0;
    end else if (turn_take) begin
      run_valid <= first_valid;
      run_accepted <= 1'b0;
    end else if (bad_end | overflow_confirmed) begin
      run_valid <= 1'b0;
    end else if (issue_ls | issue_table | issue_merge | issue_replace | issue_request) begin
      run_valid <= 1'b1;
      run_accepted <= 1'b0;
    end else if (run_done | run_handoff | (run_stale & ~stale_convert)) begin
      run_valid <= 1'b0;
    end else if (cmd_valid & cmd_ready) begin
      run_accepted <= 1'b1;
    end
  end

  // The command flops double as the stream record. A MERGE is loaded when it is claimed and
  // started a cycle later.
  always_ff @(posedge clk) begin
    if (turn_take) begin
      run_source <= SOURCE_NONE;
      run_from_table <= 1'b0;
      run_own <= 1'b1;
      run_replaceable <= 1'b0;
      run_head_final <= 1'b0;
      cmd_kind <= KIND_LOCAL;
      cmd_carrier <= first_slot;
      cmd_ts <= first_ts;
      cmd_mask <= own_mask;
      cmd_pass_mask <= own_mask;
      cmd_final <= 1'b0;
      cmd_cross <= 1'b0;
    end else if (issue_ls) begin
      run_source <= SOURCE_NONE;
      run_from_table <= 1'b0;
      run_own <= ~ls_final & ((ls_mask & own_mask) != 8'd0);
      run_replaceable <= 1'b0;
      run_head_final <= 1'b0;
      cmd_kind <= KIND_LOCAL;
      cmd_carrier <= ls_carrier;
      cmd_ts <= ls_ts;
      cmd_mask <= ls_mask;
      cmd_pass_mask <= ls_mask;
      cmd_final <= ls_final;
      cmd_cross <= 1'b0;
    end else if (issue_table | issue_claim) begin
      run_source <= (issue_table & d_captured) ? SOURCE_CUT : SOURCE_BANK;
      run_from_table <= 1'b1;
      run_index <= e2_index;
      run_own <= issue_table & (d_kind == KIND_COMBINE);
      run_replaceable <= issue_table & (role == ROLE_MEMBER) & ~e2_final;
      run_head_final <= issue_claim & merge_send;
      cmd_kind <= issue_claim ? KIND_MERGE : d_kind;
      cmd_carrier <= e2_carrier;
      cmd_ts <= e2_ts;
      cmd_mask <= (issue_claim & merge_send) ? e2_sum_mask : d_mask;
      cmd_pass_mask <= e2_mask;
      cmd_final <= issue_table ? d_final : merge_send;
      cmd_cross <= issue_claim & merge_send & ~final_here;
    end else if (issue_replace) begin
      run_source <= SOURCE_NONE;
      run_from_table <= 1'b0;
      run_own <= 1'b1;
      run_replaceable <= 1'b0;
      run_head_final <= 1'b0;
      cmd_kind <= KIND_LOCAL;
      cmd_carrier <= replace_carrier;
      cmd_ts <= replace_ts;
      cmd_mask <= own_mask;
      cmd_pass_mask <= own_mask;
      cmd_final <= 1'b0;
      cmd_cross <= 1'b0;
    end else if (issue_request) begin
      run_source <= SOURCE_NONE;
      run_from_table <= 1'b0;
      run_own <= ~req_final;
      run_replaceable <= 1'b0;
      run_head_final <= req_final;
      cmd_kind <= KIND_LOCAL;
      cmd_carrier <= req_carrier;
      cmd_ts <= req_ts;
      cmd_mask <= req_mask;
      cmd_pass_mask <= req_mask;
      cmd_final <= req_final;
      cmd_cross <= 1'b0;
    end else if (stale_convert) begin
      run_own <= 1'b0;
      cmd_kind <= KIND_PASS;
    end else if (run_release) begin
      run_from_table <= 1'b0;
    end
  end

  // note a replay stream and the turn
  always_ff @(posedge clk) begin
    if (turn_take | issue_ls) begin
      run_replay <= 1'b1;
    end else if (issue_table | issue_claim | issue_replace | issue_request) begin
      run_replay <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_last <= 1'b0;
    end else begin
      turn_last <= turn_take;
    end
  end

  // A MERGE sends the final itself when it fills the mask, or when the block's final may leave
  // now (due or sent early), on the final port whichever direction it runs in, so that a block
  // takes one stream at the head instead of two. While the final replay runs on the other
  // direction's port, or that direction holds a final of another block, a MERGE here leaves
  // the final to that direction, because the port serves those finals first and this combiner
  // would stall behind them.
  assign send_mode = head_mode & (final_here
    | (~other_replay_busy & ~(other_final_queued & (other_queued_carrier != e2_carrier))));
  assign merge_send = send_mode & (e2_closes | (e2_due & ~e2_shared))
    & ~(other_final_pending & (other_cmd_carrier == e2_carrier));

  // claim a MERGE for one cycle before starting it, so that a tie with the other direction
  // is seen by both sides (direction E keeps it)
  always_ff @(posedge clk) begin
    if (rst) begin
      claim_pending <= 1'b0;
    end else begin
      claim_pending <= issue_claim;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_claim) begin
      claim_index <= e2_index;
      merge_ts <= e2_ts;
      merge_carrier <= e2_carrier;
    end
  end

  // Hold the MERGE interlock until the history has written the last write-back, so that the
  // FINAL and the other direction's MERGE of the block never read a word still queued. The
  // settle count then covers the registered mask_or in the history and the two cycles by which
  // the final scan and the claim read slot_head_mask ahead of their decision.
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_busy <= 1'b0;
      merge_drain <= 1'b0;
      merge_settle <= '0;
    end else if (turn_take | claim_withdraw | stale_retry) begin
      merge_busy <= 1'b0;
      merge_drain <= 1'b0;
      merge_settle <= '0;
    end else if (issue_claim) begin
      merge_busy <= 1'b1;
      merge_drain <= 1'b0;
      merge_settle <= '0;
    end else if (done_merge & ~(drain_busy & ~drain_done)) begin
      merge_drain <= 1'b1;
    end else if (merge_drain & wb_empty & (merge_settle == MERGE_SETTLE_CYCLES)) begin
      merge_busy <= 1'b0;
      merge_drain <= 1'b0;
      merge_settle <= '0;
    end else if (merge_drain & wb_empty) begin
      merge_settle <= merge_settle + 3'd1;
    end
  end

  // note the last write-back of the MERGE in the record
  always_ff @(posedge clk) begin
    if (rst | issue_claim) begin
      merge_written <= 1'b0;
    end else if (wb_last & ~(drain_busy & ~drain_written)) begin
      merge_written <= 1'b1;
    end
  end

  // Drain record: a MERGE whose record a new claim takes over keeps the interlock until its
  // last write-back is in its bank and the settle count has run. The queue writes in order, so
  // the first last word written after the move is its own.
  always_ff @(posedge clk) begin
    if (rst | turn_take) begin
      drain_busy <= 1'b0;
      drain_done <= 1'b0;
      drain_written <= 1'b0;
      drain_settle <= '0;
    end else if (issue_claim & merge_busy) begin
      drain_busy <= 1'b1;
      drain_done <= merge_drain | done_merge;
      drain_written <= merge_written | wb_last;
      drain_settle <= '0;
    end else if (drain_busy) begin
      if (done_merge) begin
        drain_done <= 1'b1;
      end
      if (wb_last) begin
        drain_written <= 1'b1;
      end
      if (drain_done & drain_written) begin
        drain_settle <= drain_settle + 3'd1;
        if (drain_settle == MERGE_SETTLE_CYCLES) begin
          drain_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_claim & merge_busy) begin
      drain_ts <= merge_ts;
      drain_carrier <= merge_carrier;
    end
  end

  // finals wait for a drain of their slot in either direction
  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      drain_block[c] = (drain_busy & (drain_carrier == 4'(c)))
        | (other_drain_busy & (other_drain_carrier == 4'(c)));
    end
  end

  // table entries
  always_comb begin
    for (int i = 0; i < TABLE_SIZE; i++) begin
      state_next[i] = (entry_state[i] == ENTRY_DONE) ? ENTRY_FREE : entry_state[i];
      if (hdr_valid && (hdr_slot == 3'(i))) begin
        state_next[i] = ENTRY_WAIT;
      end
      if (d_valid && (e2_index == 3'(i)) && (d_drop || issue_table)) begin
        state_next[i] = d_drop ? ENTRY_DONE : ENTRY_RUN;
      end
      if (issue_merge && (claim_index == 3'(i))) begin
        state_next[i] = ENTRY_RUN;
      end
      if (run_valid && run_from_table && (run_index == 3'(i))) begin
        if (retry) begin
          state_next[i] = ENTRY_WAIT;
        end else if (turn_take || bad_end || run_done || run_release || run_handoff) begin
          state_next[i] = ENTRY_DONE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_state <= '0;
    end else begin
      entry_state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TABLE_SIZE; i++) begin
      if (hdr_valid && (hdr_slot == 3'(i))) begin
        entry_ts[i] <= hdr_ts;
        entry_carrier[i] <= hdr_carrier;
        entry_mask[i] <= hdr_mask;
        entry_final[i] <= hdr_final;
        entry_short[i] <= ~hdr_final & ((hdr_mask | own_mask) != full_mask);
        entry_arrival[i] <= now;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TABLE_SIZE; i++) begin
      if (hdr_valid && (hdr_slot == 3'(i))) begin
        entry_held[i] <= 1'b0;
      end else if (d_valid && (e2_index == 3'(i))) begin
        entry_held[i] <= d_held;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TABLE_SIZE; i++) begin
      if (hdr_valid && (hdr_slot == 3'(i))) begin
        entry_ended[i] <= 1'b0;
        entry_ok[i] <= 1'b0;
      end else if (end_valid && (end_slot == 3'(i))) begin
        entry_ended[i] <= 1'b1;
        entry_ok[i] <= end_ok;
      end
    end
  end

  // A finished entry is free for the next header whatever its place, so held partials never keep
  // finished ones behind them. The next header goes to the first free entry after the last one
  // taken, on the other bank where it can, so that a stream that reads the previous packet from
  // the bank does not lose its cycles to the writes of the next. While a bank stream still reads,
  // the other bank is the one it does not read, because at the head the stream often reads a
  // packet older than the previous one, and it gets only about one cycle in four of a bank that
  // a packet in arrival writes.
  always_comb begin
    for (int i = 0; i < TABLE_SIZE; i++) begin
      slot_open[i] = ((entry_state[i] == ENTRY_FREE) || (entry_state[i] == ENTRY_DONE))
        && !(hdr_valid && (hdr_slot == 3'(i)));
    end
  end

  assign place_base = (run_valid & (run_source == SOURCE_BANK) & ~bank_word[6])
    ? {hdr_slot[2:1], run_index[0]} : hdr_slot;

  always_comb begin
    logic [2:0] index;
    next_slot = hdr_slot;
    for (int k = TABLE_SIZE - 1; k >= 0; k--) begin
      index = place_base + ((k < 4) ? 3'(2 * k + 1) : 3'(2 * k - 6));
      if (slot_open[index]) begin
        next_slot = index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      align_full <= 1'b0;
      align_busy <= 1'b0;
      align_slot <= 3'd0;
    end else begin
      align_full <= ~|slot_open;
      align_busy <= ~&slot_open;
      align_slot <= next_slot;
    end
  end

  // Count a late or missing partial once, when its first stream starts or it is dropped, and
  // not again when a cut-through that overflowed restarts it from the bank.
  assign pass_counted = d_valid & (issue_table | d_drop) & (d_late | d_missing);

  always_ff @(posedge clk) begin
    for (int i = 0; i < TABLE_SIZE; i++) begin
      if (hdr_valid && (hdr_slot == 3'(i))) begin
        entry_counted[i] <= 1'b0;
      end else if ((pass_counted && (e2_index == 3'(i)))
          || (stale_convert && run_from_table && (run_index == 3'(i)))) begin
        entry_counted[i] <= 1'b1;
      end
    end
  end

  // count the words of the packet being received
  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      receive_slot <= hdr_slot;
      receive_words <= 7'd0;
    end else if (word_valid && (word_slot == receive_slot)) begin
      receive_words <= receive_words + 7'd1;
    end
  end

  // capture of cut-through words into the combiner's remote FIFO
  assign capture_start = hdr_valid & enable & (role == ROLE_MEMBER) & ~any_wait
    & (~capture_valid | (capture_confirmed & run_remote_done))
    & ~turn_take & ~abort_event & ~claim_pending & ~|(bank_pipe & bank_keep)
    & (~run_valid | (run_accepted & (run_source != SOURCE_NONE) & run_remote_done));
  assign capture_push = word_valid & capture_valid & (word_slot == capture_slot);
  assign capture_kept = capture_push & ~rem_overflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      capture_confirmed <= 1'b0;
      capture_held <= 4'd0;
    end else if (turn_take | bad_end | rem_overflow | capture_cancel) begin
      capture_valid <= 1'b0;
      capture_confirmed <= 1'b0;
    end else if (capture_start) begin
      capture_valid <= 1'b1;
      capture_confirmed <= 1'b0;
      capture_held <= 4'd0;
    end else begin
      if (issue_table & d_captured) begin
        capture_confirmed <= 1'b1;
      end
      if ((run_done | run_handoff) & capture_confirmed) begin
        capture_valid <= 1'b0;
        capture_confirmed <= 1'b0;
      end
      if (capture_kept & ~capture_confirmed) begin
        capture_held <= capture_held + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_start) begin
      capture_slot <= hdr_slot;
    end
  end

  // align banks: received words are written, a bank stream reads behind them
  assign bank_write_hit = word_valid & (word_slot[0] == run_index[0]);
  assign bank_pipe_count = 2'(bank_pipe[0]) + 2'(bank_pipe[1]) + 2'(bank_pipe[2]);
  assign bank_credit = ({1'b0, rem_count} + {3'd0, bank_pipe_count}) < 5'(REMOTE_DEPTH);
  assign bank_raw_ok = entry_ended[run_index]
    | ((receive_slot == run_index) & ({1'b0, bank_word[5:0]} < receive_words));
  assign bank_read = run_valid & (run_source == SOURCE_BANK) & ~bank_word[6] & ~bank_write_hit
    & bank_credit & bank_raw_ok & ~abort_event & ~stale_retry;
  assign bank_done = bank_word[6] & (bank_pipe == 3'd0);

  // Words of a stream already handed over stay in the pipe when the next stream is aborted.
  assign bank_tail = |(bank_pipe[1:0] & bank_keep[1:0]);

  always_ff @(posedge clk) begin
    if (rst | turn_take) begin
      bank_pipe <= 3'd0;
      bank_keep <= 3'd0;
    end else if (abort_event | stale_retry) begin
      bank_pipe <= {bank_pipe[1:0] & bank_keep[1:0], 1'b0};
      bank_keep <= {bank_keep[1:0], 1'b0};
    end else begin
      bank_pipe <= {bank_pipe[1:0], bank_read};
      bank_keep <= run_handoff ? {bank_pipe[1:0], bank_read} : {bank_keep[1:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_table | issue_merge) begin
      bank_word <= 7'd0;
    end else if (bank_read) begin
      bank_word <= bank_word + 7'd1;
    end
  end

  // register the bank multiplexer in its own stage, with the bank of the read two cycles back
  always_ff @(posedge clk) begin
    read_bank <= {read_bank[0], run_index[0]};
    bank_data <= read_bank[1] ? bank_rdata[1] : bank_rdata[0];
  end

  assign bank_request[0] = bank_write[0] | (bank_read & ~run_index[0]);
  assign bank_request[1] = bank_write[1] | (bank_read & run_index[0]);
  assign bank_write[0] = word_valid & ~word_slot[0];
  assign bank_write[1] = word_valid & word_slot[0];
  assign write_address = {word_slot[2:1], word_index};
  assign read_address = {run_index[2:1], bank_word[5:0]};

  sram_256x128 u_bank0 (
    .clk   (clk),
    .rst   (rst),
    .req   (bank_request[0]),
    .we    (bank_write[0]),
    .addr  (bank_write[0] ? write_address : read_address),
    .wdata (word_data),
    .rdata (bank_rdata[0])
  );

  sram_256x128 u_bank1 (
    .clk   (clk),
    .rst   (rst),
    .req   (bank_request[1]),
    .we    (bank_write[1]),
    .addr  (bank_write[1] ? write_address : read_address),
    .wdata (word_data),
    .rdata (bank_rdata[1])
  );

  // remote words to the combiner
  assign rem_push = capture_push | bank_pipe[2];
  assign rem_data = bank_pipe[2] ? bank_data : word_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_abort <= 1'b0;
      abort_all <= 1'b0;
      rem_flush <= 1'b0;
      rem_cancel <= 1'b0;
    end else begin
      stream_abort <= abort_event & run_valid & (run_accepted | cmd_ready);
      abort_all <= turn_take;
      rem_flush <= flush_due & ~(bank_tail & ~turn_take);
      rem_cancel <= (capture_cancel | overflow_tentative) & ~abort_event;
    end
  end

  always_ff @(posedge clk) begin
    rem_cancel_count <= capture_held + 4'(capture_kept);
  end

  // A flush waits until the handed-over stream's last bank words are in the FIFO, because the
  // combiner keeps that stream's words by their count.
  assign flush_due = abort_event | stale_retry | flush_pending;

  always_ff @(posedge clk) begin
    if (rst | turn_take) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= flush_due & bank_tail;
    end
  end

  // Send the own block alone after a bad partial. A node that became first while the partial
  // was cut by the break still sends it, because the block was marked sent at issue.
  assign replace_from_run = bad_end & run_replaceable & ((role == ROLE_MEMBER) | (role == ROLE_FIRST));
  assign replace_from_table = d_valid & d_replace;

  always_ff @(posedge clk) begin
    if (rst | turn_take) begin
      replace_valid <= 1'b0;
    end else if (replace_from_run | replace_from_table) begin
      replace_valid <= 1'b1;
    end else if (issue_replace) begin
      replace_valid <= 1'b0;
    end
  end

  // a second bad partial while one is pending is not replaced
  always_ff @(posedge clk) begin
    if (~replace_valid | issue_replace) begin
      replace_carrier <= replace_from_run ? cmd_carrier : e2_carrier;
      replace_ts <= replace_from_run ? cmd_ts : e2_ts;
    end
  end

  // Final port time of one packet with the MAC at its limit: 33 words take 46 ring cycles
  // (125.1 cycles) when tx_ready is low 13 of every 46. A MAC that never stalls takes 90.
  localparam logic [10:0] PACKET_CYCLES = 11'd126;

  // A MERGE taken between two finals holds the second back by two streams of the combiner
  // (132 cycles with every read granted) less the packet time that it waits for anyway.
  localparam logic [10:0] MERGE_CYCLES = 11'd132 - PACKET_CYCLES;

  // scan the slots, one a cycle
  assign head_mode = enable & (role == ROLE_HEAD);
  assign final_mode = head_mode & final_here;
  assign live_mode = enable & (role == ROLE_FIRST);

  // A first node reads only the slot of its oldest pending live block, so that live blocks
  // leave in completion order.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_carrier <= 4'd0;
      scan_live <= 1'b0;
      s1_valid <= 1'b0;
      s1_live <= 1'b0;
      s2_valid <= 1'b0;
      s2_live <= 1'b0;
    end else begin
      scan_carrier <= live_mode ? live_pick : scan_carrier + 4'd1;
      scan_live <= live_mode & (live_oldest != '0);
      s1_valid <= 1'b1;
      s1_live <= scan_live;
      s2_valid <= s1_valid;
      s2_live <= s1_live;
    end
  end

  assign s1_final_diff = s1_ts - final_ts[s1_carrier];


  assign s1_done_diff = s1_done_time - req_done_time;

  always_ff @(posedge clk) begin
    s1_carrier <= scan_carrier;
    s1_state <= slot_state[scan_carrier];
    s1_final_sent <= slot_final_sent[scan_carrier];
    s1_head_mask <= slot_head_mask[scan_carrier];
    s1_done_time <= slot_done_time[scan_carrier];
    s1_ts <= slot_ts[scan_carrier];
    for (int j = 0; j < CARRIERS; j++) begin
      s1_other_ts[j] <= slot_ts[j] != slot_ts[scan_carrier];
    end
    s2_carrier <= s1_carrier;
    s2_complete <= (s1_state == SLOT_COMPLETE);
    s2_final_sent <= s1_final_sent;
    s2_head_mask <= s1_head_mask;
    s2_elapsed <= now - s1_done_time;
    s2_soon <= (now - s1_done_time) >= soon_limit;
    s2_older <= s1_done_diff[19];
    s2_done_time <= s1_done_time;
    s2_full <= (s1_head_mask == full_mask);
    s2_ts <= s1_ts;
    s2_after_final <= ~final_known[s1_carrier] | (~s1_final_diff[31] & (s1_final_diff != 32'd0));
    s1_owed_row <= owed_older[scan_carrier];
    s1_owed_oldest <= owed_oldest[scan_carrier];
    s2_owed_oldest <= s1_owed_oldest;
    s2_owed_lead <= 11'($countones(s1_owed_row)) * PACKET_CYCLES;
    s2_behind <= (s1_owed_row & s1_other_ts) != '0;
    s2_owed_count <= 4'($countones(s1_owed_row));
  end

  // A slot whose ts is not newer than the newest final gets no final of its own, and the
  // history counts it in cnt_final_lost when the ingress overwrites it. A final of the carrier
  // that the other direction has issued and not finished blocks the slot until it is learned.
  assign s2_due = s2_elapsed >= final_wait;
  assign final_candidate = s2_valid & final_mode & s2_complete & ~s2_final_sent & s2_after_final
    & ((s2_full & ~s2_behind) | s2_soon | (queue_press & s2_owed_oldest))
    & ~(other_final_pending & (other_cmd_carrier == s2_carrier));
  // Live blocks wait while the replay of this direction runs, because its blocks are older.
  assign live_candidate = s2_valid & s2_live & live_mode & s2_complete & live_pending[s2_carrier]
    & ~replay_busy;

  // learn the finals sent by the other direction's FINAL from the history
  assign scan_learn = s2_valid & (role == ROLE_HEAD) & s2_final_sent & s2_after_final;

  // Load a FINAL_WAIT final up to FINAL_LEAD cycles early, so that it is ready at the expiry
  // whatever the phase of the scan, and a stream that would start after the expiry finds it.
  localparam logic [19:0] FINAL_LEAD = 20'd32;

  always_ff @(posedge clk) begin
    soon_limit <= (final_wait > FINAL_LEAD) ? final_wait - FINAL_LEAD : 20'd0;
  end

  // Head finals and live sends share one request. After a final is recorded the request waits
  // out the scan pipeline, so that it never follows a newer final. A final of a block that
  // completed earlier replaces the one held, so head finals leave oldest first. The age compare
  // lags the request by a cycle, so a request just loaded is not replaced. A final recorded in
  // the same cycle blocks the load, because the scan read that carrier's final_ts before it.
  assign req_load = (final_candidate | live_candidate) & (req_hold == 3'd0)
    & (~req_valid | (final_candidate & s2_older & ~req_fresh))
    & ~(final_left | scan_learn | learn_valid);

  // drop the request only for a final of its own carrier
  assign req_recorded = (final_left & (cmd_carrier == req_carrier))
    | (learn_valid & (learn_carrier == req_carrier))
    | (scan_learn & (s2_carrier == req_carrier));

  always_ff @(posedge clk) begin
    if (rst | turn_take | ~(final_mode | live_mode)) begin
      req_valid <= 1'b0;
      req_hold <= 3'd0;
    end else if (issue_request | final_left | scan_learn | learn_valid) begin
      if (issue_request | req_recorded) begin
        req_valid <= 1'b0;
      end
      req_hold <= 3'd7;
    end else if (req_load) begin
      req_valid <= 1'b1;
    end else if (req_hold != 3'd0) begin
      req_hold <= req_hold - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_fresh <= 1'b0;
    end else begin
      req_fresh <= req_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_settle <= 3'd0;
      req_settling <= 1'b0;
    end else begin
      req_settle <= req_load ? 3'd4 : (req_settle != 3'd0) ? req_settle - 3'd1 : 3'd0;
      req_settling <= req_load | (req_settle > 3'd1);
    end
  end

  // find the waiting partials of the block whose final is queued at the final port
  always_comb begin
    ready_next = '0;
    ready_first = 3'd0;
    for (int i = TABLE_SIZE - 1; i >= 0; i--) begin
      ready_next[i] = ready_queued & wait_vector[i] & entry_ended[i] & entry_ok[i]
        & (entry_carrier[i] == ready_carrier) & (entry_ts[i] == ready_ts);
      if (ready_next[i]) begin
        ready_first = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      final_ready <= 1'b0;
      ready_valid <= 1'b0;
      ready_queued <= 1'b0;
      ready_any <= 1'b0;
      ready_partial <= 1'b0;
      partial_block <= 1'b0;
    end else begin
      final_ready <= final_overdue;
      ready_valid <= final_mode ? final_overdue : (head_mode & other_final_ready);
      ready_queued <= final_mode ? (req_valid & req_final) : (head_mode & other_final_queued);
      ready_any <= ready_next != '0;
      ready_partial <= ready_next != '0;
      partial_block <= ready_any | other_ready_partial;
    end
  end

  always_ff @(posedge clk) begin
    ready_index <= ready_first;
    ready_carrier <= final_mode ? req_carrier : other_queued_carrier;
    ready_ts <= final_mode ? req_ts : slot_ts[other_queued_carrier];
    press_first <= queue_press ? open_oldest : '0;
  end

  // A final blocked by a MERGE of its slot keeps its place and follows the slot's mask, so that
  // it starts as soon as the MERGE has settled instead of waiting for the scan to find it again.
  always_ff @(posedge clk) begin
    if (req_load) begin
      req_final <= final_candidate;
      req_full <= s2_full;
      req_done_time <= s2_done_time;
      req_carrier <= s2_carrier;
      req_ts <= s2_ts;
      req_mask <= final_candidate ? s2_head_mask : own_mask;
    end else if (req_valid & req_blocked) begin
      req_full <= (slot_head_mask[req_carrier] == full_mask);
      req_mask <= slot_head_mask[req_carrier];
    end
  end

  // A request stays pressed only while the early send still names its block, because a slot that
  // stops owing can end the press before the request is issued.
  always_ff @(posedge clk) begin
    if (req_load) begin
      req_pressed <= final_candidate & queue_press & s2_owed_oldest;
    end else begin
      req_pressed <= press_first[req_carrier];
    end
  end

  always_ff @(posedge clk) begin
    if (req_load) begin
      req_expired <= s2_due;
    end else begin
      req_expired <= (now - req_done_time) >= final_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ~live_mode) begin
      live_pending <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (done_valid && (done_carrier == 4'(c))) begin
          live_pending[c] <= 1'b1;
        end else if (issue_request && (req_carrier == 4'(c))) begin
          live_pending[c] <= 1'b0;
        end
      end
    end
  end

  // Keep the completion order of every pair of slots. The bit of pair (i, j), i < j, is set
  // while slot i holds the older block.
  for (genvar i = 0; i < CARRIERS; i++) begin : g_live_order
    for (genvar j = 0; j < CARRIERS; j++) begin : g_pair
      localparam int PAIR = i * (CARRIERS - 1) - i * (i - 1) / 2 + j - i - 1;
      if (i < j) begin : g_below
        always_ff @(posedge clk) begin
          if (done_valid && (done_carrier == 4'(j))) begin
            live_before[PAIR] <= 1'b1;
          end else if (done_valid && (done_carrier == 4'(i))) begin
            live_before[PAIR] <= 1'b0;
          end
        end
        assign live_older[i][j] = live_ready[j] & ~live_before[PAIR];
      end else if (i > j) begin : g_above
        localparam int MIRROR = j * (CARRIERS - 1) - j * (j - 1) / 2 + i - j - 1;
        assign live_older[i][j] = live_ready[j] & live_before[MIRROR];
      end else begin : g_self
        assign live_older[i][j] = 1'b0;
      end
    end

    // pick the oldest pending block still held and unsent
    assign live_ready[i] = live_pending[i] & (slot_state[i] == SLOT_COMPLETE) & ~slot_sent[i];
    assign live_oldest[i] = live_ready[i] & (live_older[i] == '0);
  end

  // Finals owed by the head, in completion order. The scan keeps a slot's owed bit, and a final
  // that has left clears it at once.
  always_ff @(posedge clk) begin
    if (rst | ~final_mode) begin
      owed_scan <= '0;
    end else if (s2_valid) begin
      owed_scan[s2_carrier] <= s2_complete & ~s2_final_sent & s2_after_final;
    end
  end

  // A MERGE that sends the final sets the slot's sent bit only at its end, so a slot whose final
  // has started is marked until then, because its final has left.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_final_left <= 1'b0;
    end else begin
      slot_final_left <= stream_started & run_valid & run_head_final;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (rst | ~final_mode) begin
        final_started[c] <= 1'b0;
      end else begin
        final_started[c] <= (final_started[c] & ~slot_final_sent[c] & (slot_state[c] == SLOT_COMPLETE))
          | (slot_final_left & (cmd_carrier == 4'(c)))
          | (other_final_left & (other_run_carrier == 4'(c)));
      end
    end
  end

  // The open slots leave out a block whose final is already issued in either direction, so that
  // the next block in line is known while that final waits for the port.
  for (genvar i = 0; i < CARRIERS; i++) begin : g_owed
    assign owed[i] = owed_scan[i] & (slot_state[i] == SLOT_COMPLETE) & ~slot_final_sent[i]
      & ~final_started[i];
    assign owed_open[i] = owed[i] & ~(final_pending & (pending_carrier == 4'(i)))
      & ~(other_final_pending & (other_cmd_carrier == 4'(i)));
    for (genvar j = 0; j < CARRIERS; j++) begin : g_pair
      localparam int PAIR = i * (CARRIERS - 1) - i * (i - 1) / 2 + j - i - 1;
      localparam int MIRROR = j * (CARRIERS - 1) - j * (j - 1) / 2 + i - j - 1;
      if (i < j) begin : g_below
        assign owed_older[i][j] = owed[j] & ~live_before[PAIR];
        assign open_older[i][j] = owed_open[j] & ~live_before[PAIR];
        assign order_older[i][j] = order_owed[j] & ~live_before[PAIR];
      end else if (i > j) begin : g_above
        assign owed_older[i][j] = owed[j] & live_before[MIRROR];
        assign open_older[i][j] = owed_open[j] & live_before[MIRROR];
        assign order_older[i][j] = order_owed[j] & live_before[MIRROR];
      end else begin : g_self
        assign owed_older[i][j] = 1'b0;
        assign open_older[i][j] = 1'b0;
        assign order_older[i][j] = 1'b0;
      end
    end
    assign owed_oldest[i] = owed[i] & (owed_older[i] == '0);
    assign open_oldest[i] = owed_open[i] & (open_older[i] == '0);
  end

  // count short partials of owed blocks
  always_ff @(posedge clk) begin
    if (rst | ~final_mode) begin
      merge_pending <= '0;
      merge_count <= '0;
    end else begin
      for (int i = 0; i < TABLE_SIZE; i++) begin
        merge_pending[i] <= entry_short[i] & owed[entry_carrier[i]]
          & ((entry_state[i] == ENTRY_WAIT) | (entry_state[i] == ENTRY_RUN));
      end
      merge_count <= 4'($countones(merge_pending));
    end
  end

  // The MERGE in the last gap before a final is the stream in progress that FINAL_WAIT allows
  // for, so only the gaps between the older owed finals are counted.
  assign merge_gaps = (s2_owed_count > merge_count) ? merge_count
    : (s2_owed_count != 4'd0) ? s2_owed_count - 4'd1 : 4'd0;

  // The final port sends at most one final a packet time, so finals of blocks that completed
  // close together would wait past the next blocks of their slots. Send the oldest owed final
  // early once any owed block's age plus its lead reaches FINAL_WAIT. The lead is a packet time
  // for each older owed final and MERGE_CYCLES for each pending short MERGE that the combiner
  // can take between those finals. Blocks spread at least 132 cycles apart never trigger it.
  always_ff @(posedge clk) begin
    s3_owed <= s2_valid & s2_complete & ~s2_final_sent & s2_after_final;
    s3_carrier <= s2_carrier;
    s3_queue_age <= s2_elapsed + 20'(s2_owed_lead);
    s3_merge_lead <= 11'(merge_gaps) * MERGE_CYCLES;
    s4_owed <= s3_owed;
    s4_carrier <= s3_carrier;
    s4_queue_age <= s3_queue_age + 20'(s3_merge_lead);
  end

  always_ff @(posedge clk) begin
    keep_limit <= final_wait + 20'(PACKET_CYCLES + MERGE_CYCLES);
    owed_last <= owed;
  end

  assign owed_drop = (owed_last & ~owed) != '0;

  always_ff @(posedge clk) begin
    owed_slots <= owed;
  end

  assign order_owed = final_mode ? owed : other_owed;

  // A verdict lasts while its slot owes a final, until the slot is scanned again. A slot that
  // stops owing lowers the rank of every younger one, so only the verdicts that reach
  // FINAL_WAIT with one final and one MERGE fewer are kept, and those still in the scan
  // pipeline are ignored.
  always_ff @(posedge clk) begin
    if (rst | ~final_mode) begin
      press_slot <= '0;
      press_keep <= '0;
      press_quiet <= 3'd5;
    end else if (owed_drop) begin
      press_slot <= press_keep & owed;
      press_keep <= '0;
      press_quiet <= 3'd5;
    end else begin
      press_slot <= press_slot & owed;
      if (press_quiet == 3'd0) begin
        press_slot[s4_carrier] <= s4_owed & owed[s4_carrier] & (s4_queue_age >= final_wait);
        press_keep[s4_carrier] <= s4_owed & owed[s4_carrier] & (s4_queue_age >= keep_limit);
      end else begin
        press_quiet <= press_quiet - 3'd1;
      end
    end
  end

  assign queue_press = press_slot != '0;

  // While an owed final is past FINAL_WAIT, no stream of a block that is not due starts, even
  // in the cycles before the next final's request is loaded again. A MERGE or replay taken in
  // that gap would hold back every due final behind it by one stream.
  always_ff @(posedge clk) begin
    if (rst | ~final_mode) begin
      due_slot <= '0;
      owed_due <= 1'b0;
    end else begin
      if (s2_valid) begin
        due_slot[s2_carrier] <= s2_complete & ~s2_final_sent & s2_after_final & s2_due;
      end
      owed_due <= |(due_slot & owed);
    end
  end

  always_comb begin
    live_pick = 4'd0;
    for (int i = 0; i < CARRIERS; i++) begin
      if (live_oldest[i]) begin
        live_pick = live_pick | 4'(i);
      end
    end
  end

  // Record the newest final that left this node. A final from the slot counts once it has
  // passed the combiner's start check, because a final killed there never leaves. The slot's
  // sent bit of a MERGE that sends the final is set with its mask at the end, so that a final
  // replay never reads the slot half merged.
  always_ff @(posedge clk) begin
    if (rst) begin
      final_left <= 1'b0;
    end else begin
      final_left <= (stream_started & run_valid & run_head_final)
        | (issue_table & (role == ROLE_HEAD));
    end
  end

  assign final_pending = (run_valid & run_head_final) | final_hold;
  assign pending_carrier = final_hold ? tail_carrier : cmd_carrier;
  assign pending_ts = final_hold ? tail_ts : cmd_ts;
  assign cross_pending = run_valid & cmd_cross;

  // hold the final port against cross streams of the other direction
  // A final that the combiner has taken counts only if it is overdue. A cross MERGE then waits
  // for that stream alone, and leaving the final to this side would cost it a second stream.
  // An overdue final takes the port ahead of a cross stream that has not started, so that it
  // waits for one stream at most. A final held by the other direction's MERGE of its slot does
  // not, because that MERGE can be the cross stream that sends it.
  always_ff @(posedge clk) begin
    if (rst | turn_take) begin
      run_overdue <= 1'b0;
      final_due <= 1'b0;
      final_queued <= 1'b0;
      queued_carrier <= '0;
    end else begin
      final_queued <= final_mode & ((req_valid & req_final)
        | (run_valid & run_head_final & (cmd_valid | run_overdue)) | (final_hold & tail_overdue));
      queued_carrier <= (req_valid & req_final) ? req_carrier : pending_carrier;
      if (issue_ls | issue_table | issue_merge | issue_replace | issue_request) begin
        run_overdue <= issue_request & final_overdue;
      end
      final_due <= (final_overdue
          & ~(other_merge_busy & (other_merge_carrier == req_carrier)))
        | (cmd_valid & run_overdue);
    end
  end

  // learn the finals of the other direction, kept until the own record leaves a cycle free
  // A final leaves from the run and never from the tail, so the other direction's command
  // flops name it and the learn skips the pending multiplexer on its way across the die.
  assign learn_diff = other_run_ts - final_ts[other_run_carrier];

  always_ff @(posedge clk) begin
    if (rst) begin
      learn_valid <= 1'b0;
    end else begin
      learn_valid <= other_final_left | (learn_valid & final_left);
    end
  end

  always_ff @(posedge clk) begin
    if (other_final_left) begin
      learn_carrier <= other_run_carrier;
      learn_ts <= other_run_ts;
      learn_newer <= ~final_known[other_run_carrier] | (~learn_diff[31] & (learn_diff != 32'd0));
    end
  end

  assign learn_write = learn_valid & learn_newer & ~final_left;
  assign final_write = final_left | learn_write | scan_learn;
  assign final_write_carrier = final_left ? cmd_carrier : learn_write ? learn_carrier : s2_carrier;
  assign final_write_ts = final_left ? cmd_ts : learn_write ? learn_ts : s2_ts;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (rst || (role != ROLE_HEAD)) begin
        final_known[c] <= 1'b0;
      end else if (final_write && (final_write_carrier == 4'(c))) begin
        final_known[c] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (final_write && (final_write_carrier == 4'(c))) begin
        final_ts[c] <= final_write_ts;
      end
    end
  end

  // history updates and counter pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      mask_or_valid <= 1'b0;
      final_sent_set <= 1'b0;
      sent_set <= 1'b0;
      late_local <= 1'b0;
      missing_local <= 1'b0;
      drop <= 1'b0;
      overlap <= 1'b0;
      final_incomplete <= 1'b0;
      align_overflow <= 1'b0;
      rx_err <= 1'b0;
      replay <= 1'b0;
    end else begin
      mask_or_valid <= done_merge;
      final_sent_set <= (run_head_final & stream_started & run_valid & (cmd_kind != KIND_MERGE))
        | (done_merge & (tail_done ? tail_head_final : run_head_final));
      sent_set <= run_start & run_own;
      late_local <= (pass_counted & d_late & ~entry_counted[e2_index])
        | (stale_convert & ~entry_counted[run_index]);
      missing_local <= pass_counted & d_missing & ~entry_counted[e2_index];
      drop <= (d_valid & d_drop & d_count_drop)
        | (turn_take & ((run_valid & (cmd_kind != KIND_LOCAL)) | (tail_valid & (tail_kind != KIND_LOCAL)))
          & ~stream_done & ~stream_ending);
      overlap <= d_valid & d_drop & d_count_overlap;
      final_incomplete <= tail_done ? (tail_head_final & (tail_mask != full_mask))
        : (run_done & run_head_final & (cmd_mask != full_mask));
      align_overflow <= drop_overflow;
      rx_err <= end_valid & ~end_ok;
      replay <= tail_done ? tail_replay : (run_done & run_replay);
    end
  end

  always_ff @(posedge clk) begin
    mask_or_carrier <= tail_done ? tail_carrier : cmd_carrier;
    mask_or_ts <= tail_done ? tail_ts : cmd_ts;
    mask_or_bits <= tail_done ? tail_pass_mask : cmd_pass_mask;
    sent_carrier <= cmd_carrier;
    sent_ts <= cmd_ts;
  end

  always_ff @(posedge clk) begin
    final_sent_carrier <= (tail_done & tail_head_final) ? tail_carrier : cmd_carrier;
    final_sent_ts <= (tail_done & tail_head_final) ? tail_ts : cmd_ts;
  end

  // checks

  // The first replayed sample must reach the adder input within 8 cycles of the turn. The
  // count starts in the turn cycle and holds for a turn that finds no stream running.
  always_ff @(posedge clk) begin
    if (rst) begin
      turn_armed <= 1'b0;
      turn_age <= 4'd0;
    end else if (turn_take & first_valid & ~run_valid & ~tail_valid & tx_room) begin
      turn_armed <= 1'b1;
      turn_age <= 4'd1;
    end else if (operand_first) begin
      turn_armed <= 1'b0;
    end else if (turn_armed) begin
      turn_age <= turn_age + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(turn_armed && (turn_age >= 4'd8) && !operand_first));
      assert (!(hdr_valid && (entry_state[hdr_slot] != ENTRY_FREE)));
      assert (!(rem_push && rem_cancel));
      assert (!(final_left && final_hold));
    end
  end

endmodule

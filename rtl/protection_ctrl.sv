// Protection controller

module protection_ctrl
  import bingol_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        east_pkt_seen,
  input  logic        east_sum_seen,
  input  logic        east_rfail,
  input  logic        west_pkt_seen,
  input  logic        west_sum_seen,
  input  logic        west_rfail,

  input  logic        enable,
  input  logic        work_dir,
  input  logic [1:0]  role_east,
  input  logic [1:0]  role_west,
  input  logic [19:0] watchdog,
  input  logic [19:0] replay_window,

  input  logic [15:0][1:0]  slot_state,
  input  logic [15:0][19:0] slot_done_time,
  input  logic [15:0][31:0] slot_ts,
  input  logic [19:0] now,
  input  logic        sob_now,
  input  logic [3:0]  sob_now_carrier,
  input  logic        sob_next,
  input  logic [3:0]  sob_next_carrier,

  input  logic        east_unpack_idle,
  input  logic        east_fifo_valid,
  input  logic        east_tx_idle,
  input  logic        west_unpack_idle,
  input  logic        west_fifo_valid,
  input  logic        west_tx_idle,
  input  logic        east_stream_active,
  input  logic        west_stream_active,
  input  logic        east_stream_pending,
  input  logic        west_stream_pending,
  input  logic        east_align_busy,
  input  logic        west_align_busy,

  output logic [1:0]  role_e,
  output logic [1:0]  role_w,
  output logic        final_here_e,
  output logic        final_here_w,
  output logic        turn_e,
  output logic        turn_w,
  output logic        head_node,
  output logic        first_valid,
  output logic [3:0]  first_slot,
  output logic [31:0] first_ts,

  output logic        replay_pending,
  output logic        replay_dir,
  output logic [1:0]  replay_kind,
  output logic        replay_skip_valid,
  output logic [3:0]  replay_skip_slot,
  output logic [19:0] replay_time,
  output logic        replay_cancel,
  input  logic        replay_take,
  input  logic        replay_busy,

  output logic        break_e,
  output logic        break_w,
  output logic        rfail_tx_e,
  output logic        rfail_tx_w,

  output logic        gate_east,
  output logic        gate_west,
  output logic        gate_align,
  output logic        align_open,
  output logic        gate_replay,

  output logic [11:0] status,
  output logic        cnt_break_e,
  output logic        cnt_break_w
);

  localparam logic [1:0] REPLAY_ALL = 2'd0;
  localparam logic [1:0] REPLAY_UNSENT = 2'd1;
  localparam logic [1:0] REPLAY_FINAL = 2'd2;

  logic [5:0]  seen_sync;
  logic [3:0]  toggle_prev;
  logic        east_pkt_change;
  logic        west_pkt_change;
  logic        east_sum_change;
  logic        west_sum_change;
  logic        east_rfail_sync;
  logic        west_rfail_sync;
  logic [19:0] east_count;
  logic [19:0] west_count;
  logic        link_down_e;
  logic        link_down_w;
  logic        break_e_next;
  logic        break_w_next;

  logic        head_next;
  logic [1:0]  cfg_work;
  logic        break_work_next;
  logic        break_rev_next;
  logic [1:0]  role_work_next;
  logic [1:0]  role_rev_next;
  logic [1:0]  role_e_next;
  logic [1:0]  role_w_next;
  logic        final_e_next;
  logic        final_w_next;
  logic        turned_next;
  logic        turned;
  logic        first_by_break_next;
  logic        first_by_break;
  logic        head_rev_break_next;
  logic        head_rev_break;
  logic        turn_rev;

  logic        rev_sum_change;
  logic        rev_active;
  logic [19:0] rev_quiet;

  logic [4:0]  settle_count;
  logic        settling;
  logic        want_east;
  logic        want_west;
  logic        keep_east;
  logic        keep_west;
  logic        pending_next;
  logic        align_want;

  logic [3:0]  scan_index;
  logic [3:0]  a_index;
  logic        a_complete;
  logic [19:0] a_done;
  logic        a_last;
  logic [3:0]  b_index;
  logic        b_complete;
  logic [19:0] b_age;
  logic        b_last;
  logic        b_eligible;
  logic        b_beats_best;
  logic        b_beats_second;
  logic        best_valid;
  logic [3:0]  best_slot;
  logic [19:0] best_age;
  logic        second_valid;
  logic [3:0]  second_slot;
  logic [19:0] second_age;
  logic        pub_best_valid;
  logic [3:0]  pub_best_slot;
  logic        pub_second_valid;
  logic [3:0]  pub_second_slot;
  logic [15:0] slot_complete;
  logic        best_ok;
  logic [3:0]  best_slot_q;
  logic [31:0] best_ts_q;
  logic        second_ok;
  logic [3:0]  second_slot_q;
  logic [31:0] second_ts_q;
  logic        best_rewrite;
  logic        second_rewrite;
  logic        best_hit;
  logic        second_hit;
  logic        use_best;

  // synchronise receive status
  sync_bits #(
    .WIDTH(6)
  ) u_sync_rx (
    .clk(clk),
    .d({west_rfail, west_sum_seen, west_pkt_seen, east_rfail, east_sum_seen, east_pkt_seen}),
    .q(seen_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      toggle_prev <= '0;
    end else begin
      toggle_prev <= {seen_sync[4:3], seen_sync[1:0]};
    end
  end

  assign east_pkt_change = seen_sync[0] ^ toggle_prev[0];
  assign east_sum_change = seen_sync[1] ^ toggle_prev[1];
  assign east_rfail_sync = seen_sync[2];
  assign west_pkt_change = seen_sync[3] ^ toggle_prev[2];
  assign west_sum_change = seen_sync[4] ^ toggle_prev[3];
  assign west_rfail_sync = seen_sync[5];

  // count cycles since the last packet
  always_ff @(posedge clk) begin
    if (rst) begin
      east_count <= '0;
      west_count <= '0;
      link_down_e <= 1'b0;
      link_down_w <= 1'b0;
    end else begin
      if (east_pkt_change) begin
        east_count <= '0;
      end else if (!link_down_e) begin
        east_count <= east_count + 20'd1;
      end
      if (west_pkt_change) begin
        west_count <= '0;
      end else if (!link_down_w) begin
        west_count <= west_count + 20'd1;
      end
      link_down_e <= !east_pkt_change && (east_count >= watchdog);
      link_down_w <= !west_pkt_change && (west_count >= watchdog);
    end
  end

  // register breaks and sent rfail
  assign break_e_next = link_down_e | east_rfail_sync;
  assign break_w_next = link_down_w | west_rfail_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      break_e <= 1'b0;
      break_w <= 1'b0;
      rfail_tx_e <= 1'b0;
      rfail_tx_w <= 1'b0;
      cnt_break_e <= 1'b0;
      cnt_break_w <= 1'b0;
    end else begin
      break_e <= break_e_next;
      break_w <= break_w_next;
      rfail_tx_e <= link_down_e;
      rfail_tx_w <= link_down_w;
      cnt_break_e <= break_e_next & ~break_e;
      cnt_break_w <= break_w_next & ~break_w;
    end
  end

  // Decode the roles from the next break state, so that roles, turn and gates change on
  // the same edge as the break register.
  assign cfg_work = work_dir ? role_west : role_east;
  assign head_next = enable && (cfg_work == CFG_HEAD);
  assign break_work_next = work_dir ? break_e_next : break_w_next;
  assign break_rev_next = work_dir ? break_w_next : break_e_next;

  always_comb begin
    if (!enable) begin
      role_work_next = ROLE_OFF;
      role_rev_next = ROLE_OFF;
    end else if (head_next) begin
      role_work_next = ROLE_HEAD;
      role_rev_next = ROLE_HEAD;
    end else if (break_rev_next) begin
      role_work_next = ROLE_OFF;
      role_rev_next = ROLE_FIRST;
    end else if ((cfg_work == CFG_FIRST) || break_work_next) begin
      role_work_next = ROLE_FIRST;
      role_rev_next = ROLE_MEMBER;
    end else begin
      role_work_next = ROLE_MEMBER;
      role_rev_next = ROLE_MEMBER;
    end
  end

  assign role_e_next = work_dir ? role_rev_next : role_work_next;
  assign role_w_next = work_dir ? role_work_next : role_rev_next;
  assign final_e_next = head_next && (work_dir == break_rev_next);
  assign final_w_next = head_next && (work_dir != break_rev_next);
  assign turned_next = enable && !head_next && break_rev_next;
  assign first_by_break_next = enable && !head_next && !break_rev_next && break_work_next
    && (cfg_work != CFG_FIRST);
  assign head_rev_break_next = head_next && break_rev_next;
  assign turn_rev = turned_next && !turned;

  always_ff @(posedge clk) begin
    if (rst) begin
      role_e <= ROLE_OFF;
      role_w <= ROLE_OFF;
      final_here_e <= 1'b0;
      final_here_w <= 1'b0;
      turn_e <= 1'b0;
      turn_w <= 1'b0;
      head_node <= 1'b0;
      turned <= 1'b0;
      first_by_break <= 1'b0;
      head_rev_break <= 1'b0;
    end else begin
      role_e <= role_e_next;
      role_w <= role_w_next;
      final_here_e <= final_e_next;
      final_here_w <= final_w_next;
      turn_e <= turn_rev && work_dir;
      turn_w <= turn_rev && !work_dir;
      head_node <= head_next;
      turned <= turned_next;
      first_by_break <= first_by_break_next;
      head_rev_break <= head_rev_break_next;
    end
  end

  // Open the reverse direction on received reverse sums, and close it after a watchdog
  // time without them.
  assign rev_sum_change = work_dir ? west_sum_change : east_sum_change;

  always_ff @(posedge clk) begin
    if (rst) begin
      rev_active <= 1'b0;
      rev_quiet <= '0;
    end else if (rev_sum_change) begin
      rev_active <= 1'b1;
      rev_quiet <= '0;
    end else if (rev_active) begin
      rev_quiet <= rev_quiet + 20'd1;
      if (rev_quiet >= watchdog) begin
        rev_active <= 1'b0;
      end
    end
  end

  // request a replay
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_pending <= 1'b0;
      replay_dir <= 1'b0;
      replay_kind <= REPLAY_ALL;
      replay_skip_valid <= 1'b0;
      replay_skip_slot <= '0;
      replay_time <= '0;
      replay_cancel <= 1'b0;
    end else begin
      replay_pending <= pending_next;
      if (turn_e || turn_w) begin
        replay_dir <= turn_w;
        replay_kind <= REPLAY_ALL;
        replay_skip_valid <= first_valid;
        replay_skip_slot <= first_slot;
        replay_time <= now;
      end else if (first_by_break_next && !first_by_break) begin
        replay_dir <= work_dir;
        replay_kind <= REPLAY_UNSENT;
        replay_skip_valid <= 1'b0;
        replay_time <= now;
      end else if (head_rev_break_next && !head_rev_break) begin
        replay_dir <= !work_dir;
        replay_kind <= REPLAY_FINAL;
        replay_skip_valid <= 1'b0;
        replay_time <= now;
      end
      case (replay_kind)
        REPLAY_ALL: replay_cancel <= !turned || (replay_dir == work_dir);
        REPLAY_UNSENT: replay_cancel <= !first_by_break || (replay_dir != work_dir);
        default: replay_cancel <= !head_rev_break || (replay_dir == work_dir);
      endcase
    end
  end

  // Keep a request that was raised in the cycle replay_seq took the previous one. It is
  // then taken two cycles later with the fields it loaded, instead of being cleared.
  assign pending_next = turn_e || turn_w || (first_by_break_next && !first_by_break)
    || (head_rev_break_next && !head_rev_break) || (replay_pending && replay_take);

  // Gate register: the flops drive the clock gate enables with no logic after them, because
  // the gates sit near the clock root and lose 250 to 300 ps of the cycle. The aligner region
  // stays open until both combiners have released the history, to avoid a frozen reader that
  // would hold the ingress.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
    end else if (settling) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  assign settling = !settle_count[4];
  assign align_want = settling || enable || east_stream_active || west_stream_active
    || east_align_busy || west_align_busy;
  assign want_east = enable && (!work_dir || (role_e_next == ROLE_FIRST) || final_e_next
    || (work_dir && rev_active));
  assign want_west = enable && (work_dir || (role_w_next == ROLE_FIRST) || final_w_next
    || (!work_dir && rev_active));

  // A side stays open while its aligner holds a stream, and for one cycle after its role or
  // final port moves away. The aligner can issue in that last cycle, and ring_tx reports idle
  // until the first word arrives, several cycles after the issue.
  assign keep_east = east_stream_pending || (role_e == ROLE_FIRST) || final_here_e;
  assign keep_west = west_stream_pending || (role_w == ROLE_FIRST) || final_here_w;

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_east <= 1'b1;
      gate_west <= 1'b1;
      gate_align <= 1'b1;
      gate_replay <= 1'b1;
    end else begin
      gate_east <= settling || want_east || keep_east || !east_unpack_idle || east_fifo_valid
        || !east_tx_idle;
      gate_west <= settling || want_west || keep_west || !west_unpack_idle || west_fifo_valid
        || !west_tx_idle;
      gate_align <= align_want || align_open;
      gate_replay <= settling || pending_next || replay_busy;
    end
  end

  // The unpacks pass headers to the aligners only while align_open is 1, and the aligner
  // region then stays open for the next cycle, when the header reaches the table. A header
  // taken while the region is stopped would be numbered in the unpack and never in the table.
  always_ff @(posedge clk) begin
    if (rst) begin
      align_open <= 1'b1;
    end else begin
      align_open <= align_want;
    end
  end

  // Scan one slot per cycle for the oldest complete block within the replay window. The best
  // and second best are kept because the oldest slot is the next one that the ingress rewrites.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_index <= '0;
      a_index <= '0;
      a_complete <= 1'b0;
      a_done <= '0;
      a_last <= 1'b0;
      b_index <= '0;
      b_complete <= 1'b0;
      b_age <= '0;
      b_last <= 1'b0;
    end else begin
      scan_index <= scan_index + 4'd1;
      a_index <= scan_index;
      a_complete <= (slot_state[scan_index] == SLOT_COMPLETE);
      a_done <= slot_done_time[scan_index];
      a_last <= (scan_index == 4'd15);
      b_index <= a_index;
      b_complete <= a_complete;
      b_age <= now - a_done;
      b_last <= a_last;
    end
  end

  assign b_eligible = b_complete && (b_age <= replay_window);
  assign b_beats_best = b_eligible && (!best_valid || (b_age > best_age));
  assign b_beats_second = b_eligible && (!second_valid || (b_age > second_age));

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
      best_slot <= '0;
      best_age <= '0;
      second_valid <= 1'b0;
      second_slot <= '0;
      second_age <= '0;
      pub_best_valid <= 1'b0;
      pub_best_slot <= '0;
      pub_second_valid <= 1'b0;
      pub_second_slot <= '0;
    end else begin
      if (b_last) begin
        best_valid <= 1'b0;
        second_valid <= 1'b0;
        if (b_beats_best) begin
          pub_best_valid <= 1'b1;
          pub_best_slot <= b_index;
          pub_second_valid <= best_valid;
          pub_second_slot <= best_slot;
        end else if (b_beats_second) begin
          pub_best_valid <= best_valid;
          pub_best_slot <= best_slot;
          pub_second_valid <= 1'b1;
          pub_second_slot <= b_index;
        end else begin
          pub_best_valid <= best_valid;
          pub_best_slot <= best_slot;
          pub_second_valid <= second_valid;
          pub_second_slot <= second_slot;
        end
      end else if (b_beats_best) begin
        best_valid <= 1'b1;
        best_slot <= b_index;
        best_age <= b_age;
        second_valid <= best_valid;
        second_slot <= best_slot;
        second_age <= best_age;
      end else if (b_beats_second) begin
        second_valid <= 1'b1;
        second_slot <= b_index;
        second_age <= b_age;
      end
    end
  end

  // Check both published slots against the slot states of this cycle, and choose between
  // them after the flops to keep the ts multiplexer off the aligner's path.
  for (genvar i = 0; i < 16; i++) begin : g_complete
    assign slot_complete[i] = (slot_state[i] == SLOT_COMPLETE);
  end

  // The combiner checks the turn stream's slot two cycles after the turn, so a slot whose next
  // block loads in this cycle or the next is no longer held by then.
  assign best_rewrite = (sob_now && (sob_now_carrier == pub_best_slot))
    || (sob_next && (sob_next_carrier == pub_best_slot));
  assign second_rewrite = (sob_now && (sob_now_carrier == pub_second_slot))
    || (sob_next && (sob_next_carrier == pub_second_slot));

  always_ff @(posedge clk) begin
    if (rst) begin
      best_ok <= 1'b0;
      best_slot_q <= '0;
      best_ts_q <= '0;
      second_ok <= 1'b0;
      second_slot_q <= '0;
      second_ts_q <= '0;
    end else begin
      best_ok <= pub_best_valid && slot_complete[pub_best_slot] && !best_rewrite;
      best_slot_q <= pub_best_slot;
      best_ts_q <= slot_ts[pub_best_slot];
      second_ok <= pub_second_valid && slot_complete[pub_second_slot] && !second_rewrite;
      second_slot_q <= pub_second_slot;
      second_ts_q <= slot_ts[pub_second_slot];
    end
  end

  // A block that loads in the cycle after the turn is known only from the ingress pin flops in
  // the turn cycle, so that one check stays after the flops.
  assign best_hit = sob_next && (sob_next_carrier == best_slot_q);
  assign second_hit = sob_next && (sob_next_carrier == second_slot_q);
  assign use_best = best_ok && !best_hit;

  assign first_valid = use_best || (second_ok && !second_hit);
  assign first_slot = use_best ? best_slot_q : second_slot_q;
  assign first_ts = use_best ? best_ts_q : second_ts_q;

  // collect status fields
  assign status = {gate_replay, gate_align, gate_west, gate_east,
    ((role_e == ROLE_FIRST) && !work_dir) || ((role_w == ROLE_FIRST) && work_dir), turned,
    west_rfail_sync, east_rfail_sync, link_down_w, link_down_e, break_w, break_e};

endmodule

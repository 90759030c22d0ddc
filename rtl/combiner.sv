// Stream combiner

module combiner
  import bingol_pkg::*;
#(
  parameter int LANES = 4,
  parameter int REMOTE_DEPTH = 8
) (
  input  logic clk,
  input  logic rst,

  // stream command
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [1:0] cmd_kind,
  input  logic [3:0] cmd_carrier,
  input  logic [31:0] cmd_ts,
  input  logic [7:0] cmd_mask,
  input  logic [7:0] cmd_pass_mask,
  input  logic cmd_final,
  input  logic cmd_cross,
  input  logic stream_abort,
  input  logic abort_all,
  input  logic release_remote,
  output logic stream_settled,
  output logic stream_done,
  output logic stream_ending,
  output logic stream_stale,
  output logic stream_started,
  output logic operand_first,

  // remote words
  input  logic rem_push,
  input  logic [32*LANES-1:0] rem_data,
  input  logic rem_flush,
  input  logic rem_cancel,
  input  logic [3:0] rem_cancel_count,
  output logic [3:0] rem_count,
  output logic rem_overflow,

  // history reads
  output logic rd_req,
  output logic [3:0] rd_carrier,
  output logic [5:0] rd_word,
  input  logic rd_gnt,
  input  logic rd_valid,
  input  logic [32*LANES-1:0] rd_data,

  // history write-back
  output logic wb_valid,
  output logic [3:0] wb_carrier,
  output logic [5:0] wb_word,
  output logic [32*LANES-1:0] wb_data,
  input  logic wb_ready,

  // overtake guard
  output logic [1:0] rdr_active,
  output logic [1:0][3:0] rdr_carrier,
  output logic [1:0][6:0] rdr_next_word,
  output logic [1:0][31:0] rdr_ts,
  output logic [1:0] final_busy,

  // history slot table
  input  logic [CARRIERS-1:0][31:0] slot_ts,
  input  logic [CARRIERS-1:0][1:0] slot_state,

  // ring_tx
  input  logic tx_room,
  output logic pkt_start,
  output logic [31:0] pkt_ts,
  output logic [3:0] pkt_carrier,
  output logic [7:0] pkt_mask,
  output logic pkt_final,
  output logic pkt_word_valid,
  output logic [32*LANES-1:0] pkt_word,
  output logic pkt_end,
  output logic pkt_ok,

  // port shared with the other combiner's cross streams
  output logic port_cross,
  output logic cross_wait,
  output logic cross_busy,
  input  logic other_cross_wait,
  input  logic other_cross_busy,
  input  logic final_due,
  input  logic cross_room,

  // packet to the other direction's ring_tx
  output logic cross_start,
  output logic [31:0] cross_ts,
  output logic [3:0] cross_carrier,
  output logic [7:0] cross_mask,
  output logic cross_final,
  output logic cross_word_valid,
  output logic [32*LANES-1:0] cross_word,
  output logic cross_end,
  output logic cross_ok
);

  localparam int WORD_BITS = 32 * LANES;
  localparam logic [1:0] KIND_COMBINE = 2'd0;
  localparam logic [1:0] KIND_LOCAL = 2'd1;
  localparam logic [1:0] KIND_PASS = 2'd2;
  localparam logic [1:0] KIND_MERGE = 2'd3;
  localparam logic [6:0] LAST_WORD = 7'(BLOCK_WORDS - 1);
  localparam logic [2:0] REMOTE_TOP = 3'(REMOTE_DEPTH - 1);

  // stream slots
  // Two slots let the next stream be taken, checked and start its reads while the words of the
  // one before still pass the adder and its write-backs or packet end drain. Every stage that
  // carries a word also carries the slot of its stream.
  logic [1:0] active;
  logic [1:0] kind [2];
  logic [3:0] carrier [2];
  logic [31:0] ts [2];
  logic [7:0] mask [2];
  logic [7:0] pass_mask [2];
  logic [1:0] final_flag;
  logic [1:0] use_local;
  logic [1:0] use_remote;
  logic [1:0] to_hist;
  logic [1:0] to_port;
  logic [1:0] to_own;
  logic [1:0] to_cross;
  logic [1:0] check_wait;
  logic [1:0] check_pending;
  logic [1:0] check_fail;
  logic [1:0] release_seen;
  logic [6:0] read_word [2];
  logic [6:0] pair_count [2];
  logic [6:0] out_count [2];
  logic [1:0] started;
  logic [1:0] end_wait;
  logic young;
  logic older;
  logic young_next;
  logic [1:0] active_next;
  logic [1:0] check_wait_next;
  logic [1:0] check_pending_next;
  logic [1:0] check_fail_next;
  logic [1:0] use_local_next;
  logic [1:0] read_done_next;
  logic older_reading_next;
  logic settled;
  logic older_ready;
  logic older_check;
  logic young_check;
  logic check_passed;
  logic put;

  // start check of the stream taken last
  logic [3:0] check_carrier;
  logic [31:0] check_ts;

  // history reads in flight and the remote FIFO
  logic [2:0] inflight;
  logic [2:0] inflight_slot;
  logic [WORD_BITS-1:0] remote_fifo [REMOTE_DEPTH];
  logic [2:0] remote_wr;
  logic [2:0] remote_rd;
  logic [3:0] remote_count;
  logic [3:0] remote_count_next;

  // adder pipeline
  logic op_valid;
  logic op_slot;
  logic op_first;
  logic op_last;
  logic [WORD_BITS-1:0] op_local;
  logic [WORD_BITS-1:0] op_remote;
  logic sum_valid;
  logic sum_slot;
  logic sum_first;
  logic sum_last;
  logic [WORD_BITS-1:0] sum_data;
  logic [WORD_BITS-1:0] sum_next;

  // control terms
  logic take;
  logic take_read;
  logic slot_free;
  logic port_free;
  logic sibling_quiet;
  logic check_soon;
  logic check_ok;
  logic [1:0] kill;
  logic [1:0] convert;
  logic [1:0] abort;
  logic [1:0] dropped;
  logic granted;
  logic grant_slot;
  logic [1:0] inflight_kept;
  logic [3:0] inflight_kept_count;
  logic remote_claimable;
  logic older_reading;
  logic older_clear;
  logic read_slot;
  logic read_more;
  logic pop_slot;
  logic pop;
  logic remote_pop;
  logic remote_overflow;
  logic remote_write;
  logic [2:0] remote_wr_back;
  logic [1:0] keep_remote;
  logic [3:0] remote_kept;
  logic [1:0] released;
  logic [1:0] end_now;
  logic [1:0] end_late;
  logic [1:0] end_abort;
  logic [1:0] merge_done;
  logic [1:0] final_tail;
  logic cross_end_next;
  logic cross_ok_next;
  logic own_wait;
  logic own_busy;

  // slot order
  // A stream is taken into the free slot, or into the slot of the newest stream when that one
  // is aborted in the same cycle. The other active slot, if any, always holds the older stream.
  assign older = ~young;
  assign put = (active[young] & ~stream_abort & ~abort_all) ? ~young : young;

  // aborts
  // stream_abort ends the stream taken last, the only one that can still fail. abort_all, on a
  // turn, ends both.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      abort[s] = abort_all | (stream_abort & (young == 1'(s)));
      dropped[s] = abort[s] | kill[s] | convert[s];
    end
  end

  // command acceptance
  // A MERGE with the final flag set is the head's last MERGE of a block. It also sends the sum
  // as the final, so it needs room like any stream that sends. A cross stream sends on the
  // other direction's port and needs that port's room and grant. Only one stream at a time
  // sends on a port, because ring_tx reports room only once the packet before has started.
  // A final also waits for a final in the other slot, so that the two never pass their
  // history updates in the same cycle.
  assign slot_free = ~active[put] | (put == young);
  assign port_free = cmd_cross ? ~|(active & ~abort & to_cross) : ~|(active & ~abort & to_own);
  assign cmd_ready = slot_free
    & ~(active[~put] & ~abort[~put] & cmd_final & final_flag[~put])
    & (((cmd_kind == KIND_MERGE) & ~cmd_final) | port_free)
    & (cmd_cross ? cross_room
       : ((tx_room & ~port_cross) | ((cmd_kind == KIND_MERGE) & ~cmd_final)));
  assign take = cmd_valid & cmd_ready;

  // start check: the slot must still hold the block, or the stream is dropped or passed on
  assign check_ok = (slot_ts[check_carrier] == check_ts) & (slot_state[check_carrier] == SLOT_COMPLETE);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      kill[s] = active[s] & check_fail[s] & (kind[s] != KIND_COMBINE);
      convert[s] = active[s] & check_fail[s] & (kind[s] == KIND_COMBINE);
    end
  end

  // the older slot still reads unless its start check failed a cycle ago
  assign older_reading = older_ready & ~(older_check & ~check_passed);
  assign read_slot = older_reading ? older : young;

  // The newer stream is checked when the older one has at most four reads left, so that the
  // overtake guard does not hold the ingress for a whole stream ahead of its reads.
  assign check_soon = ~older_reading | (read_word[older][5:2] == 4'hF);

  // the newest stream is settled once checked and released, and the older one has ended
  // The slot terms are registered from the next slot state, so that the aligner's handoff and
  // issue do not wait for the slot multiplexers. The start check's result and the release join
  // them here, because the slot table compare is too late to register ahead.
  assign stream_settled = settled & ~(young_check & ~check_passed) & released[young];

  // history read request
  // A local word is read only when its remote word is already in the FIFO, so every read
  // returns to an adder input that is free. A MERGE also waits for the write-back queue, so
  // that each write-back follows its read grant by exactly five cycles.
  // Reads wait for the start check, because a read in the check cycle can meet a word that the
  // next block has already overwritten. Only word 0 of a LOCAL goes with the command, for the
  // turn latency, and only while no older stream still reads.
  // The newer stream reads once the older one has issued its reads, or has popped every
  // remote word if it reads none, so that the FIFO words not yet claimed are its own.
  assign older_clear = ~active[older] | ~use_remote[older] | use_local[older]
    | pair_count[older][6];
  assign read_more = active[read_slot] & use_local[read_slot] & ~check_wait[read_slot]
    & ~check_pending[read_slot]
    & ~check_fail[read_slot] & ~read_word[read_slot][6]
    & (older_reading | older_clear)
    & (~use_remote[read_slot] | remote_claimable)
    & (~to_hist[read_slot] | wb_ready);
  assign sibling_quiet = ~active[~put] | abort[~put]
    | ((~use_local[~put] | read_word[~put][6]) & (use_local[~put] | ~use_remote[~put] | pair_count[~put][6]));
  assign take_read = take & (cmd_kind == KIND_LOCAL) & ~read_more & sibling_quiet;

  always_comb begin
    if (take_read) begin
      rd_req = 1'b1;
      rd_carrier = cmd_carrier;
      rd_word = 6'd0;
      grant_slot = put;
    end else begin
      rd_req = read_more & ~abort[read_slot];
      rd_carrier = carrier[read_slot];
      rd_word = read_word[read_slot][5:0];
      grant_slot = read_slot;
    end
  end

  assign granted = rd_req & rd_gnt;

  // pair a returning local word with its remote word, older stream first
  assign pop_slot = (active[older] & ~pair_count[older][6]) ? older : young;
  assign pop = active[pop_slot] & ~abort[pop_slot] & ~check_fail[pop_slot] & ~pair_count[pop_slot][6]
    & (use_local[pop_slot] ? (inflight[2] & (inflight_slot[2] == pop_slot)) : (remote_count != 4'd0));
  assign remote_pop = pop & use_remote[pop_slot];
  assign remote_overflow = rem_push & (remote_count == 4'(REMOTE_DEPTH)) & ~remote_pop;
  assign remote_write = rem_push & ~remote_overflow;

  // end of stream
  // The aligner's release names its own stream, so a slot keeps the release it has seen.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      released[s] = ~use_remote[s] | release_seen[s] | ((young == 1'(s)) & release_remote);
      end_now[s] = active[s] & to_port[s] & ~end_wait[s] & sum_valid & (sum_slot == 1'(s))
        & sum_last & released[s] & ~abort[s];
      end_late[s] = end_wait[s] & released[s] & ~abort[s];
      end_abort[s] = abort[s] & active[s] & to_port[s]
        & (started[s] | (pkt_start & (sum_slot == 1'(s))));
      merge_done[s] = wb_valid & (sum_slot == 1'(s)) & (out_count[s] == LAST_WORD);
    end
  end

  assign stream_ending = |(end_now | end_late);

  // next slot state
  always_comb begin
    young_next = take ? put : young;
    for (int s = 0; s < 2; s++) begin
      check_fail_next[s] = check_pending[s] & ~check_ok & ~abort[s];
      if (take & (put == 1'(s))) begin
        check_wait_next[s] = (cmd_kind != KIND_PASS) & ~sibling_quiet;
        check_pending_next[s] = (cmd_kind != KIND_PASS) & sibling_quiet;
        active_next[s] = 1'b1;
        use_local_next[s] = (cmd_kind != KIND_PASS);
        read_done_next[s] = 1'b0;
      end else begin
        check_wait_next[s] = check_wait[s] & ~check_soon & ~abort[s];
        check_pending_next[s] = check_wait[s] & check_soon & ~abort[s];
        active_next[s] = active[s] & ~(abort[s] | kill[s] | end_now[s] | end_late[s] | merge_done[s]);
        use_local_next[s] = use_local[s] & ~convert[s];
        read_done_next[s] = read_word[s][6]
          ^ (granted & (grant_slot == 1'(s)) & (read_word[s][5:0] == 6'h3F));
      end
    end
    older_reading_next = active_next[~young_next] & use_local_next[~young_next]
      & ~read_done_next[~young_next];
  end

  // stream registers
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
      check_wait <= '0;
      check_pending <= '0;
      check_fail <= '0;
      release_seen <= '0;
      young <= 1'b0;
      settled <= 1'b0;
      older_ready <= 1'b0;
      older_check <= 1'b0;
      young_check <= 1'b0;
      check_passed <= 1'b0;
    end else begin
      young <= young_next;
      active <= active_next;
      check_wait <= check_wait_next;
      check_pending <= check_pending_next;
      check_fail <= check_fail_next;
      settled <= active_next[young_next] & ~active_next[~young_next] & ~check_wait_next[young_next]
        & ~check_pending_next[young_next];
      // keep the read slot in flops so that rd_req and rd_word start the bank grant early
      older_ready <= older_reading_next;
      older_check <= check_pending[~young_next] & ~abort[~young_next];
      young_check <= check_pending[young_next] & ~abort[young_next];
      check_passed <= check_ok;
      for (int s = 0; s < 2; s++) begin
        if (take & (put == 1'(s))) begin
          release_seen[s] <= 1'b0;
        end else begin
          if ((young == 1'(s)) & release_remote) begin
            release_seen[s] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      check_carrier <= cmd_carrier;
      check_ts <= cmd_ts;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (take & (put == 1'(s))) begin
        kind[s] <= cmd_kind;
        carrier[s] <= cmd_carrier;
        ts[s] <= cmd_ts;
        mask[s] <= cmd_mask;
        pass_mask[s] <= cmd_pass_mask;
        final_flag[s] <= cmd_final;
        use_local[s] <= (cmd_kind != KIND_PASS);
        use_remote[s] <= (cmd_kind != KIND_LOCAL);
        to_hist[s] <= (cmd_kind == KIND_MERGE);
        to_port[s] <= (cmd_kind != KIND_MERGE) | cmd_final;
        to_own[s] <= ((cmd_kind != KIND_MERGE) | cmd_final) & ~cmd_cross;
        to_cross[s] <= cmd_cross;
      end else if (convert[s]) begin
        kind[s] <= KIND_PASS;
        mask[s] <= pass_mask[s];
        use_local[s] <= 1'b0;
      end
    end
  end

  // count words read, paired and sent
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst) begin
        read_word[s] <= 7'd0;
        pair_count[s] <= 7'd0;
        out_count[s] <= 7'd0;
        started[s] <= 1'b0;
        end_wait[s] <= 1'b0;
      end else if (take & (put == 1'(s))) begin
        read_word[s] <= (granted & take_read) ? 7'd1 : 7'd0;
        pair_count[s] <= 7'd0;
        out_count[s] <= 7'd0;
        started[s] <= 1'b0;
        end_wait[s] <= 1'b0;
      end else begin
        if (granted & (grant_slot == 1'(s))) begin
          read_word[s] <= read_word[s] + 7'd1;
        end
        if (pop & (pop_slot == 1'(s))) begin
          pair_count[s] <= pair_count[s] + 7'd1;
        end
        if (sum_valid & (sum_slot == 1'(s))) begin
          out_count[s] <= out_count[s] + 7'd1;
        end
        if (pkt_start & (sum_slot == 1'(s))) begin
          started[s] <= 1'b1;
        end
        if (active[s] & to_port[s] & sum_valid & (sum_slot == 1'(s)) & sum_last & ~released[s]) begin
          end_wait[s] <= 1'b1;
        end
        if (abort[s] | end_late[s]) begin
          end_wait[s] <= 1'b0;
        end
      end
    end
  end

  // Reads in flight carry their slot, so that data returning for a dropped stream is ignored
  // and the other stream's reads are kept.
  always_ff @(posedge clk) begin
    if (rst) begin
      inflight <= 3'd0;
    end else begin
      inflight <= {inflight_kept, granted};
    end
  end

  always_ff @(posedge clk) begin
    inflight_slot <= {inflight_slot[1:0], grant_slot};
  end

  // remote FIFO
  // 8 words: a bank stream needs 7 in flight to move a word a cycle, and 1 covers a denied read
  always_ff @(posedge clk) begin
    if (remote_write) begin
      remote_fifo[remote_wr] <= rem_data;
    end
  end

  assign remote_wr_back = ({1'b0, remote_wr} >= rem_cancel_count)
    ? 3'({1'b0, remote_wr} - rem_cancel_count)
    : 3'({1'b0, remote_wr} + 4'(REMOTE_DEPTH) - rem_cancel_count);

  // A flush drops the words of the aborted stream and of any later one, and keeps those of an
  // older stream that has already been released, whose words are all in the FIFO.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      keep_remote[s] = active[s] & use_remote[s] & ~dropped[s] & ~abort_all;
    end
    remote_kept = keep_remote[0] ? 4'(7'd64 - pair_count[0])
      : keep_remote[1] ? 4'(7'd64 - pair_count[1]) : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      remote_wr <= 3'd0;
      remote_rd <= 3'd0;
      remote_count <= 4'd0;
    end else begin
      if (rem_flush) begin
        remote_wr <= remote_rd + remote_kept[2:0];
      end else if (rem_cancel) begin
        remote_wr <= remote_wr_back;
      end else if (remote_write) begin
        remote_wr <= (remote_wr == REMOTE_TOP) ? 3'd0 : remote_wr + 3'd1;
      end
      if (remote_pop) begin
        remote_rd <= (remote_rd == REMOTE_TOP) ? 3'd0 : remote_rd + 3'd1;
      end
      remote_count <= remote_count_next;
    end
  end

  always_comb begin
    if (rem_flush) begin
      remote_count_next = remote_kept - 4'(remote_pop);
    end else if (rem_cancel) begin
      remote_count_next = remote_count - rem_cancel_count - 4'(remote_pop);
    end else begin
      remote_count_next = remote_count + 4'(remote_write) - 4'(remote_pop);
    end
  end

  // register the remote word claim
  // A read may claim a remote word that no read in flight has claimed yet. The compare is made a
  // cycle ahead from the next FIFO count and the reads that stay in flight, and the grant of this
  // cycle picks the result, to keep the FIFO count off the read request and the bank grant.
  assign inflight_kept = {inflight[1] & ~dropped[inflight_slot[1]], inflight[0] & ~dropped[inflight_slot[0]]};
  assign inflight_kept_count = 4'(inflight_kept[0]) + 4'(inflight_kept[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      remote_claimable <= 1'b0;
    end else if (granted) begin
      remote_claimable <= remote_count_next > inflight_kept_count + 4'd1;
    end else begin
      remote_claimable <= remote_count_next > inflight_kept_count;
    end
  end

  assign rem_count = remote_count;
  assign rem_overflow = remote_overflow;

  // operand stage, the adder input
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= pop;
    end
  end

  // Operand and sum registers load every cycle, with no enable, to save the hold multiplexers.
  always_ff @(posedge clk) begin
    op_slot <= pop_slot;
    op_first <= (pair_count[pop_slot] == 7'd0);
    op_last <= (pair_count[pop_slot] == LAST_WORD);
    op_local <= use_local[pop_slot] ? rd_data : '0;
    op_remote <= use_remote[pop_slot] ? remote_fifo[remote_rd] : '0;
  end

  assign operand_first = op_valid & op_first;

  // saturate I and Q of every lane separately
  always_comb begin
    for (int part = 0; part < 2 * LANES; part++) begin
      logic [16:0] total;
      total = {op_local[16*part+15], op_local[16*part +: 16]}
        + {op_remote[16*part+15], op_remote[16*part +: 16]};
      if (total[16] != total[15]) begin
        sum_next[16*part +: 16] = total[16] ? 16'h8000 : 16'h7fff;
      end else begin
        sum_next[16*part +: 16] = total[15:0];
      end
    end
  end

  // sum stage
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= op_valid & ~dropped[op_slot];
    end
  end

  always_ff @(posedge clk) begin
    sum_slot <= op_slot;
    sum_first <= op_first;
    sum_last <= op_last;
    sum_data <= sum_next;
  end

  // packet to ring_tx
  assign pkt_start = sum_valid & sum_first & to_own[sum_slot];
  assign pkt_ts = ts[sum_slot];
  assign pkt_carrier = carrier[sum_slot];
  assign pkt_mask = mask[sum_slot];
  assign pkt_final = final_flag[sum_slot];
  assign pkt_word_valid = sum_valid & to_own[sum_slot];
  assign pkt_word = sum_data;

  // end the packet in the cycle after its last word, or at once on abort
  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_end <= 1'b0;
      pkt_ok <= 1'b0;
      stream_done <= 1'b0;
      stream_stale <= 1'b0;
      stream_started <= 1'b0;
    end else begin
      pkt_end <= |((end_now | end_late | end_abort) & ~to_cross);
      pkt_ok <= ~|(end_abort & ~to_cross);
      stream_done <= |(end_now | end_late | merge_done);
      stream_stale <= |(kill | convert);
      stream_started <= |(check_pending & ~abort) & check_ok;
    end
  end

  // grant the own port to a cross stream of the other combiner
  // The grant moves only in a cycle when the side that loses it neither waits to send nor
  // sends, so the two combiners never take the port in the same cycle. A side that waits
  // gets the port after at most the other side's stream in progress. An overdue final keeps
  // the port, and takes it back from a cross stream that has not started.
  assign own_wait = cmd_valid & ~cmd_cross & ((cmd_kind != KIND_MERGE) | cmd_final);
  assign own_busy = |(active & to_own);
  assign cross_wait = cmd_valid & cmd_cross;
  assign cross_busy = |(active & to_cross);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_cross <= 1'b0;
    end else if (port_cross) begin
      port_cross <= (other_cross_wait & ~final_due) | other_cross_busy;
    end else begin
      port_cross <= other_cross_wait & ~own_wait & ~own_busy & ~final_due;
    end
  end

  // The packet for the other port crosses the die through one register stage, so it reaches
  // that ring_tx a cycle after an own packet would. Its room check covers the extra cycle,
  // because ring_tx holds tx_room low from the packet's start until it is committed.
  always_ff @(posedge clk) begin
    if (rst) begin
      cross_start <= 1'b0;
      cross_word_valid <= 1'b0;
      cross_end_next <= 1'b0;
      cross_end <= 1'b0;
    end else begin
      cross_start <= sum_valid & sum_first & to_cross[sum_slot];
      cross_word_valid <= sum_valid & to_cross[sum_slot];
      cross_end_next <= |((end_now | end_late | end_abort) & to_cross);
      cross_end <= cross_end_next;
    end
  end

  always_ff @(posedge clk) begin
    cross_ts <= ts[sum_slot];
    cross_carrier <= carrier[sum_slot];
    cross_mask <= mask[sum_slot];
    cross_final <= final_flag[sum_slot];
    cross_ok_next <= ~|(end_abort & to_cross);
    cross_ok <= cross_ok_next;
    if (sum_valid & to_cross[sum_slot]) begin
      cross_word <= sum_data;
    end
  end

  // write-back to the history
  assign wb_valid = sum_valid & to_hist[sum_slot];
  assign wb_carrier = carrier[sum_slot];
  assign wb_word = out_count[sum_slot][5:0];
  assign wb_data = sum_data;

  // overtake guard, one reader for each slot
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      rdr_active[s] = active[s] & (use_local[s] | to_hist[s]);
      rdr_carrier[s] = carrier[s];
      rdr_next_word[s] = to_hist[s] ? out_count[s] : read_word[s];
      rdr_ts[s] = ts[s];
    end
  end

  // A final from the slot that has passed its start check leaves whole, so the history does
  // not count its block as lost. A partial passed as a final is of another block. The cycle
  // after a MERGE that sends the final is covered too, until the aligner reports its sent bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      final_tail <= '0;
    end else begin
      final_tail <= merge_done & final_flag;
    end
  end

  assign final_busy = (active & final_flag & use_local & ~check_fail) | final_tail;

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(inflight[2] && !rd_valid));
      assert (!(pop && use_local[pop_slot] && use_remote[pop_slot] && (remote_count == 4'd0)));
      assert (!(rem_cancel && rem_push));
      assert (!(rem_flush && rem_cancel));
    end
  end

endmodule

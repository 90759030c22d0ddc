// East transmit pair invariant

module tx_invariant (
  input clk, rst, en_align, en_side,
  input cmd_valid, input [1:0] cmd_kind, input [3:0] cmd_carrier, input [31:0] cmd_ts,
  input [7:0] cmd_mask, cmd_pass_mask, input cmd_final, stream_abort, abort_all, release_remote,
  input rem_push, input [127:0] rem_data, input rem_flush, rem_cancel, input [3:0] rem_cancel_count,
  input rd_gnt, rd_valid, input [127:0] rd_data, input wb_ready,
  input [511:0] slot_ts, input [31:0] slot_state,
  input rfail, input [11:0] idle_interval, input ring_tx_rst, tx_ready,
  input [2:0] fifo_free, input fifo_wr_flush, input [5:0] watched,
  output invariant
);
  wire active, end_wait, hdr_pending, pay_pending, stale, p1_valid, tx_room, pkt_start, pkt_end, pkt_ok;
  wire [6:0] ready_count, word_count, pair_count_0, pair_count_1, out_count_0, out_count_1;
  wire [6:0] read_word_0, read_word_1;
  wire [5:0] rd_addr, base_addr, rd_index;
  wire [1:0] comb_active, to_port, to_own, to_cross, comb_end_wait, use_local, use_remote, release_seen;
  wire [1:0] check_wait, check_pending, check_fail;
  wire [2:0] inflight, inflight_slot;
  wire young, port_cross, op_valid, op_slot, op_first, op_last, sum_valid, sum_slot, sum_first, sum_last;
  tx_core u_core (
    .clk(clk), .rst(rst), .en_align(en_align), .en_side(en_side), .cmd_valid(cmd_valid), .cmd_kind(cmd_kind),
    .cmd_carrier(cmd_carrier), .cmd_ts(cmd_ts), .cmd_mask(cmd_mask), .cmd_pass_mask(cmd_pass_mask),
    .cmd_final(cmd_final), .stream_abort(stream_abort), .abort_all(abort_all),
    .release_remote(release_remote), .rem_push(rem_push),
    .rem_data(rem_data), .rem_flush(rem_flush), .rem_cancel(rem_cancel), .rem_cancel_count(rem_cancel_count),
    .rd_gnt(rd_gnt), .rd_valid(rd_valid), .rd_data(rd_data), .wb_ready(wb_ready), .slot_ts(slot_ts),
    .slot_state(slot_state), .rfail(rfail), .idle_interval(idle_interval), .ring_tx_rst(ring_tx_rst),
    .tx_ready(tx_ready), .\u_tx.fifo_free (fifo_free), .\u_tx.fifo_wr_flush (fifo_wr_flush),
    .\u_tx.u_txbuf.u_sram.watched (watched), .\u_tx.u_txbuf.u_sram.stale (stale),
    .\u_tx.pkt_active (active), .\u_tx.end_wait (end_wait), .\u_tx.hdr_pending (hdr_pending),
    .\u_tx.pay_pending (pay_pending), .\u_tx.p1_valid (p1_valid), .\u_tx.ready_count (ready_count),
    .\u_tx.word_count (word_count), .\u_tx.rd_addr (rd_addr), .\u_tx.rd_index (rd_index),
    .\u_tx.base_addr (base_addr), .\u_tx.tx_room_reg (tx_room), .\pkt_start (pkt_start),
    .\pkt_end (pkt_end), .\pkt_ok (pkt_ok),
    .\u_comb.active (comb_active), .\u_comb.to_port (to_port), .\u_comb.to_own (to_own),
    .\u_comb.to_cross (to_cross), .\u_comb.port_cross (port_cross),
    .\u_comb.pair_count[0] (pair_count_0), .\u_comb.pair_count[1] (pair_count_1),
    .\u_comb.out_count[0] (out_count_0), .\u_comb.out_count[1] (out_count_1),
    .\u_comb.read_word[0] (read_word_0), .\u_comb.read_word[1] (read_word_1), .\u_comb.use_local (use_local),
    .\u_comb.use_remote (use_remote), .\u_comb.release_seen (release_seen), .\u_comb.young (young),
    .\u_comb.op_valid (op_valid), .\u_comb.op_slot (op_slot), .\u_comb.op_first (op_first),
    .\u_comb.op_last (op_last), .\u_comb.sum_valid (sum_valid), .\u_comb.sum_slot (sum_slot),
    .\u_comb.sum_first (sum_first), .\u_comb.sum_last (sum_last), .\u_comb.end_wait (comb_end_wait),
    .\u_comb.check_wait (check_wait), .\u_comb.check_pending (check_pending), .\u_comb.check_fail (check_fail),
    .\u_comb.inflight (inflight), .\u_comb.inflight_slot (inflight_slot)
  );

  // Hold the watched address after the first cycle
  reg [5:0] watched_before = 6'd0;
  reg started = 1'b0;
  always @(posedge clk) begin
    watched_before <= watched;
    started <= 1'b1;
  end
  always @* if (started) assume (watched == watched_before);

  // Check the combiner room rule
  wire room_rule = !(en_side && pkt_start && !active && !end_wait) | (ready_count <= 7'd31);
  wire ring_ready = (ready_count <= 7'd31) & !end_wait & (!active | !(pkt_end & pkt_ok));

  // Relate each slot's counters, reads and pipeline stages
  // Every stage carries the slot of its stream, so a word in flight moves only its own slot's
  // counters. A check keeps its stream from reads until it passes, and a failed COMBINE is
  // converted with its counters left as they are, so they must still be zero then.
  wire [1:0] slot_rule;
  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : slot
      wire [6:0] pair_count = s ? pair_count_1 : pair_count_0;
      wire [6:0] out_count = s ? out_count_1 : out_count_0;
      wire [6:0] read_word = s ? read_word_1 : read_word_0;
      wire op_here = op_valid & (op_slot == s);
      wire sum_here = sum_valid & (sum_slot == s);
      wire [2:0] read_here = inflight & (s ? inflight_slot : ~inflight_slot);
      wire [6:0] reads_out = {6'd0, read_here[0]} + {6'd0, read_here[1]} + {6'd0, read_here[2]};
      wire checking = check_wait[s] | check_pending[s] | check_fail[s];
      wire first_pending = to_port[s]
        & ((comb_active[s] & (pair_count == 7'd0)) | (op_here & op_first) | (sum_here & sum_first));

      // Count words read, paired and sent
      wire count_rule = (pair_count <= 7'd64) & (read_word <= 7'd64)
        & (!comb_active[s] | (pair_count == out_count + {6'd0, op_here} + {6'd0, sum_here}))
        & (use_local[s] ? (pair_count + reads_out <= read_word) : (read_here == 3'd0));

      // Tag the adder stages with the slot
      wire stage_rule = (!op_here | comb_active[s])
        & (!sum_here | comb_active[s])
        & (!op_here | (pair_count != 7'd0))
        & (!(op_here & op_first) | (pair_count == 7'd1))
        & (!(sum_here & sum_first) | (out_count == 7'd0))
        & (!(sum_here & !sum_first) | (out_count != 7'd0))
        & (!(op_here & op_first) | ((out_count == 7'd0) & !sum_here))
        & (!(op_here & !op_first) | (pair_count >= 7'd2))
        & (!op_here | (op_last ? (pair_count == 7'd64) : (pair_count <= 7'd63)))
        & (!(sum_here & sum_last) | ((pair_count == 7'd64) & !op_here));

      // Hold reads back during the start check
      wire check_rule = (check_wait[s] + check_pending[s] + check_fail[s] <= 2'd1)
        & (!checking | (comb_active[s] & use_local[s] & (pair_count == 7'd0) & !op_here & !sum_here))
        & (comb_active[s] | (read_here == 3'd0))
        & (!check_wait[s] | (read_here == 3'd0))
        & (!check_pending[s] | (read_here[2:1] == 2'd0));

      // Wait for the release after the last word
      // Only the newest slot sees a release. A sending stream taken during the wait becomes the
      // newest, so the waiting one can then never end its packet as passed.
      wire end_rule = !comb_end_wait[s]
        | (use_remote[s] & !release_seen[s] & to_port[s] & !op_here & !sum_here
           & (pair_count == 7'd64) & (out_count == 7'd64)
           & ((young != s) | !(comb_active[1 - s] & to_port[1 - s])));

      assign slot_rule[s] = (!first_pending | ring_ready) & count_rule & stage_rule & check_rule & end_rule;
    end
  endgenerate

  // Relate the buffer to the transmit state
  wire open = active | end_wait;
  wire [5:0] from_read = watched - rd_addr;
  wire [5:0] from_base = watched - base_addr;
  wire [6:0] pairs = {1'b0, word_count[6:1]} - {6'd0, pay_pending};
  wire written = ((from_base == 6'd0) & !hdr_pending)
    | ((from_base >= 6'd1) & (from_base <= 6'd32) & ({1'b0, from_base} - 7'd1 < pairs));
  // Keep the pair to its own streams, since the harness ties the cross inputs low
  wire own_only = (to_own == to_port) & !to_cross & !port_cross;
  // Allow one sending stream on the port, while a MERGE may hold the other slot
  wire one_sender = !(&(comb_active & to_port));
  assign invariant = (started | !stale)
    & own_only
    & one_sender
    & room_rule
    & (!tx_room | (!active & !end_wait & (ready_count <= 7'd31)))
    & (&slot_rule)
    & (ready_count <= 7'd64)
    & (base_addr == rd_addr + ready_count[5:0])
    & (!open | (ready_count <= 7'd31))
    & (word_count <= 7'd64)
    & !(active & end_wait)
    & (!end_wait | (word_count == 7'd64))
    & (!pay_pending | p1_valid)
    & (!pay_pending | (!word_count[0] & (word_count >= 7'd2)))
    & (rd_index <= 6'd32)
    & ((rd_index == 6'd0) ? ((ready_count == 7'd0) | (ready_count == 7'd33))
       : ((ready_count + {1'b0, rd_index} == 7'd33) | (ready_count + {1'b0, rd_index} == 7'd66)))
    & (!hdr_pending | open)
    & (!stale | ({1'b0, from_read} >= ready_count))
    & (!(stale & open & written));
endmodule

// East transmit pair invariant

module tx_invariant (
  input clk, rst, en_align, en_side,
  input cmd_valid, input [1:0] cmd_kind, input [3:0] cmd_carrier, input [31:0] cmd_ts,
  input [7:0] cmd_mask, cmd_pass_mask, input cmd_final, stream_abort, release_remote,
  input rem_push, input [127:0] rem_data, input rem_flush, rem_cancel, input [3:0] rem_cancel_count,
  input rd_gnt, rd_valid, input [127:0] rd_data, input wb_ready,
  input [511:0] slot_ts, input [31:0] slot_state,
  input rfail, input [11:0] idle_interval, input ring_tx_rst, tx_ready,
  input [2:0] fifo_free, input fifo_wr_flush, input [5:0] watched,
  output invariant
);
  wire active, end_wait, hdr_pending, pay_pending, stale, p1_valid, tx_room, pkt_start, pkt_end, pkt_ok;
  wire [6:0] ready_count, word_count, pair_count, out_count;
  wire [5:0] rd_addr, base_addr, rd_index;
  wire comb_active, to_port, to_own, to_cross, port_cross, op_valid, op_first, sum_valid, sum_first, comb_end_wait, op_last, sum_last;
  tx_core u_core (
    .clk(clk), .rst(rst), .en_align(en_align), .en_side(en_side), .cmd_valid(cmd_valid), .cmd_kind(cmd_kind),
    .cmd_carrier(cmd_carrier), .cmd_ts(cmd_ts), .cmd_mask(cmd_mask), .cmd_pass_mask(cmd_pass_mask),
    .cmd_final(cmd_final), .stream_abort(stream_abort), .release_remote(release_remote), .rem_push(rem_push),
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
    .\u_comb.to_cross (to_cross), .\u_comb.port_cross (port_cross), .\u_comb.pair_count (pair_count),
    .\u_comb.op_valid (op_valid), .\u_comb.op_first (op_first), .\u_comb.sum_valid (sum_valid),
    .\u_comb.sum_first (sum_first), .\u_comb.end_wait (comb_end_wait), .\u_comb.op_last (op_last),
    .\u_comb.sum_last (sum_last), .\u_comb.out_count (out_count)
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
  wire first_pending = to_port & ((comb_active & (pair_count == 7'd0)) | (op_valid & op_first) | (sum_valid & sum_first));

  // Relate the buffer to the transmit state
  wire open = active | end_wait;
  wire [5:0] from_read = watched - rd_addr;
  wire [5:0] from_base = watched - base_addr;
  wire [6:0] pairs = {1'b0, word_count[6:1]} - {6'd0, pay_pending};
  wire written = ((from_base == 6'd0) & !hdr_pending)
    | ((from_base >= 6'd1) & (from_base <= 6'd32) & ({1'b0, from_base} - 7'd1 < pairs));
  // Keep the pair to its own streams, since the harness ties the cross inputs low
  wire own_only = (to_own == to_port) & !to_cross & !port_cross;
  assign invariant = (started | !stale)
    & own_only
    & room_rule
    & (!tx_room | (!active & !end_wait & (ready_count <= 7'd31)))
    & (!first_pending | ((ready_count <= 7'd31) & !end_wait & (!active | !(pkt_end & pkt_ok))))
    & (comb_active | (!op_valid & !sum_valid))
    & (!op_valid | (pair_count != 7'd0))
    & (!(op_valid & op_first) | (pair_count == 7'd1))
    & (!(sum_valid & sum_first) | (out_count == 7'd0))
    & (!(sum_valid & !sum_first) | (out_count != 7'd0))
    & (!(op_valid & op_first) | ((out_count == 7'd0) & !sum_valid))
    & (!(op_valid & !op_first) | (pair_count >= 7'd2))
    & (!comb_end_wait | (!op_valid & !sum_valid & to_port & (pair_count == 7'd64) & (out_count == 7'd64)))
    & (!comb_active | (pair_count == out_count + {6'd0, op_valid} + {6'd0, sum_valid}))
    & (!op_valid | (op_last ? (pair_count == 7'd64) : (pair_count <= 7'd63)))
    & (!(sum_valid & sum_last) | ((pair_count == 7'd64) & !op_valid))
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

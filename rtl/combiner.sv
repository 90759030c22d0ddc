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
  input  logic release_remote,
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
  output logic rdr_active,
  output logic [3:0] rdr_carrier,
  output logic [6:0] rdr_next_word,
  output logic [31:0] rdr_ts,
  output logic final_busy,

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

  // stream state
  logic active;
  logic [1:0] kind;
  logic [3:0] carrier;
  logic [31:0] ts;
  logic [7:0] mask;
  logic [7:0] pass_mask;
  logic final_flag;
  logic use_local;
  logic use_remote;
  logic to_hist;
  logic to_port;
  logic to_own;
  logic to_cross;
  logic check_pending;
  logic check_fail;
  logic [6:0] read_word;
  logic [6:0] pair_count;
  logic [6:0] out_count;
  logic started;
  logic end_wait;

  // history reads in flight and the remote FIFO
  logic [2:0] inflight;
  logic [WORD_BITS-1:0] remote_fifo [REMOTE_DEPTH];
  logic [2:0] remote_wr;
  logic [2:0] remote_rd;
  logic [3:0] remote_count;

  // adder pipeline
  logic op_valid;
  logic op_first;
  logic op_last;
  logic [WORD_BITS-1:0] op_local;
  logic [WORD_BITS-1:0] op_remote;
  logic sum_valid;
  logic sum_first;
  logic sum_last;
  logic [WORD_BITS-1:0] sum_data;
  logic [WORD_BITS-1:0] sum_next;

  // control terms
  logic take;
  logic take_read;
  logic kill;
  logic convert;
  logic check_ok;
  logic granted;
  logic [3:0] inflight_count;
  logic remote_claimable;
  logic read_more;
  logic pop;
  logic remote_pop;
  logic remote_overflow;
  logic remote_write;
  logic [2:0] remote_wr_back;
  logic released;
  logic end_now;
  logic end_late;
  logic end_abort;
  logic merge_done;
  logic final_tail;
  logic cross_end_next;
  logic own_wait;
  logic own_busy;

  // command acceptance
  // A MERGE with the final flag set is the head's last MERGE of a block. It also sends the sum
  // as the final, so it needs room like any stream that sends. A cross stream sends on the
  // other direction's port and needs that port's room and grant.
  assign cmd_ready = (~active | stream_abort)
    & (cmd_cross ? cross_room
       : ((tx_room & ~port_cross) | ((cmd_kind == KIND_MERGE) & ~cmd_final)));
  assign take = cmd_valid & cmd_ready;
  assign take_read = take & (cmd_kind == KIND_LOCAL);

  // start check: the slot must still hold the block, or the stream is dropped or passed on
  assign check_ok = (slot_ts[carrier] == ts) & (slot_state[carrier] == SLOT_COMPLETE);
  assign kill = active & check_fail & (kind != KIND_COMBINE);
  assign convert = active & check_fail & (kind == KIND_COMBINE);

  // history read request
  // A local word is read only when its remote word is already in the FIFO, so every read
  // returns to an adder input that is free. A MERGE also waits for the write-back queue, so
  // that each write-back follows its read grant by exactly five cycles.
  // Reads wait for the start check, because a read in the check cycle can meet a word that the
  // next block has already overwritten. Only word 0 of a LOCAL goes with the command, for the
  // turn latency.
  assign inflight_count = 4'(inflight[0]) + 4'(inflight[1]) + 4'(inflight[2]);
  assign remote_claimable = remote_count > inflight_count;
  assign read_more = active & use_local & ~check_pending & ~check_fail & ~read_word[6]
    & (~use_remote | remote_claimable)
    & (~to_hist | wb_ready);

  always_comb begin
    if (take) begin
      rd_req = take_read;
      rd_carrier = cmd_carrier;
      rd_word = 6'd0;
    end else begin
      rd_req = read_more & ~stream_abort;
      rd_carrier = carrier;
      rd_word = read_word[5:0];
    end
  end

  assign granted = rd_req & rd_gnt;

  // pair a returning local word with its remote word
  assign pop = active & ~stream_abort & ~check_fail & ~pair_count[6]
    & (use_local ? inflight[2] : (remote_count != 4'd0));
  assign remote_pop = pop & use_remote;
  assign remote_overflow = rem_push & (remote_count == 4'(REMOTE_DEPTH)) & ~remote_pop;
  assign remote_write = rem_push & ~remote_overflow;

  // end of stream
  assign released = ~use_remote | release_remote;
  assign end_now = active & to_port & ~end_wait & sum_valid & sum_last & released
    & ~stream_abort;
  assign end_late = end_wait & released & ~stream_abort;
  assign end_abort = stream_abort & active & to_port & (started | pkt_start);
  assign merge_done = wb_valid & (out_count == LAST_WORD);
  assign stream_ending = end_now | end_late;

  // stream registers
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      check_pending <= 1'b0;
      check_fail <= 1'b0;
    end else begin
      check_fail <= check_pending & ~check_ok & ~stream_abort;
      check_pending <= take & (cmd_kind != KIND_PASS);
      if (take) begin
        active <= 1'b1;
      end else if (stream_abort | kill | end_now | end_late | merge_done) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      kind <= cmd_kind;
      carrier <= cmd_carrier;
      ts <= cmd_ts;
      mask <= cmd_mask;
      pass_mask <= cmd_pass_mask;
      final_flag <= cmd_final;
      use_local <= (cmd_kind != KIND_PASS);
      use_remote <= (cmd_kind != KIND_LOCAL);
      to_hist <= (cmd_kind == KIND_MERGE);
      to_port <= (cmd_kind != KIND_MERGE) | cmd_final;
      to_own <= ((cmd_kind != KIND_MERGE) | cmd_final) & ~cmd_cross;
      to_cross <= cmd_cross;
    end else if (convert) begin
      kind <= KIND_PASS;
      mask <= pass_mask;
      use_local <= 1'b0;
    end
  end

  // count words read, paired and sent
  always_ff @(posedge clk) begin
    if (rst) begin
      read_word <= 7'd0;
      pair_count <= 7'd0;
      out_count <= 7'd0;
      started <= 1'b0;
      end_wait <= 1'b0;
    end else if (take) begin
      read_word <= granted ? 7'd1 : 7'd0;
      pair_count <= 7'd0;
      out_count <= 7'd0;
      started <= 1'b0;
      end_wait <= 1'b0;
    end else begin
      if (granted) begin
        read_word <= read_word + 7'd1;
      end
      if (pop) begin
        pair_count <= pair_count + 7'd1;
      end
      if (sum_valid) begin
        out_count <= out_count + 7'd1;
      end
      if (pkt_start) begin
        started <= 1'b1;
      end
      if (active & to_port & sum_valid & sum_last & ~released) begin
        end_wait <= 1'b1;
      end
      if (stream_abort | end_late) begin
        end_wait <= 1'b0;
      end
    end
  end

  // Reads in flight are tracked here, so that data returning for a dropped stream is ignored.
  always_ff @(posedge clk) begin
    if (rst) begin
      inflight <= 3'd0;
    end else if (stream_abort | kill | convert) begin
      inflight <= {2'd0, granted};
    end else begin
      inflight <= {inflight[1:0], granted};
    end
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

  always_ff @(posedge clk) begin
    if (rst | rem_flush) begin
      remote_wr <= 3'd0;
      remote_rd <= 3'd0;
      remote_count <= 4'd0;
    end else begin
      if (rem_cancel) begin
        remote_wr <= remote_wr_back;
      end else if (remote_write) begin
        remote_wr <= (remote_wr == REMOTE_TOP) ? 3'd0 : remote_wr + 3'd1;
      end
      if (remote_pop) begin
        remote_rd <= (remote_rd == REMOTE_TOP) ? 3'd0 : remote_rd + 3'd1;
      end
      if (rem_cancel) begin
        remote_count <= remote_count - rem_cancel_count - 4'(remote_pop);
      end else begin
        remote_count <= remote_count + 4'(remote_write) - 4'(remote_pop);
      end
    end
  end

  assign rem_count = remote_count;
  assign rem_overflow = remote_overflow;

  // operand stage, the adder input
  always_ff @(posedge clk) begin
    if (rst | stream_abort | kill) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= pop;
    end
  end

  // Operand and sum registers load every cycle, with no enable, to save the hold multiplexers.
  always_ff @(posedge clk) begin
    op_first <= (pair_count == 7'd0);
    op_last <= (pair_count == LAST_WORD);
    op_local <= use_local ? rd_data : '0;
    op_remote <= use_remote ? remote_fifo[remote_rd] : '0;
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
    if (rst | stream_abort | kill) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= op_first;
    sum_last <= op_last;
    sum_data <= sum_next;
  end

  // packet to ring_tx
  assign pkt_start = sum_valid & sum_first & to_own;
  assign pkt_ts = ts;
  assign pkt_carrier = carrier;
  assign pkt_mask = mask;
  assign pkt_final = final_flag;
  assign pkt_word_valid = sum_valid & to_own;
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
      pkt_end <= (end_now | end_late | end_abort) & ~to_cross;
      pkt_ok <= ~stream_abort;
      stream_done <= end_now | end_late | merge_done;
      stream_stale <= kill | convert;
      stream_started <= check_pending & check_ok & ~stream_abort;
    end
  end

  // grant the own port to a cross stream of the other combiner
  // The grant moves only in a cycle when the side that loses it neither waits to send nor
  // sends, so the two combiners never take the port in the same cycle. A side that waits
  // gets the port after at most the other side's stream in progress. An overdue final keeps
  // the port, and takes it back from a cross stream that has not started.
  assign own_wait = cmd_valid & ~cmd_cross & ((cmd_kind != KIND_MERGE) | cmd_final);
  assign own_busy = active & to_own;
  assign cross_wait = cmd_valid & cmd_cross;
  assign cross_busy = active & to_cross;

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
      cross_start <= sum_valid & sum_first & to_cross;
      cross_word_valid <= sum_valid & to_cross;
      cross_end_next <= (end_now | end_late | end_abort) & to_cross;
      cross_end <= cross_end_next;
    end
  end

  always_ff @(posedge clk) begin
    cross_ts <= ts;
    cross_carrier <= carrier;
    cross_mask <= mask;
    cross_final <= final_flag;
    cross_ok <= pkt_ok;
    if (sum_valid & to_cross) begin
      cross_word <= sum_data;
    end
  end

  // write-back to the history
  assign wb_valid = sum_valid & to_hist;
  assign wb_carrier = carrier;
  assign wb_word = out_count[5:0];
  assign wb_data = sum_data;

  // overtake guard
  assign rdr_active = active & (use_local | to_hist);
  assign rdr_carrier = carrier;
  assign rdr_next_word = to_hist ? out_count : read_word;
  assign rdr_ts = ts;

  // A final from the slot that has passed its start check leaves whole, so the history does
  // not count its block as lost. A partial passed as a final is of another block. The cycle
  // after a MERGE that sends the final is covered too, until the aligner reports its sent bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      final_tail <= 1'b0;
    end else begin
      final_tail <= merge_done & final_flag;
    end
  end

  assign final_busy = (active & final_flag & use_local & ~check_fail) | final_tail;

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(inflight[2] && !rd_valid));
      assert (!(pop && use_local && use_remote && (remote_count == 4'd0)));
      assert (!(rem_cancel && rem_push));
    end
  end

endmodule

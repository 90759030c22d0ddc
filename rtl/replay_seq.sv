// Replay sequencer

module replay_seq
  import bingol_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [7:0]  own_mask,
  input  logic [19:0] replay_window,

  input  logic [15:0][1:0]  slot_state,
  input  logic [15:0][19:0] slot_done_time,
  input  logic [15:0][31:0] slot_ts,
  input  logic [15:0][7:0]  slot_head_mask,
  input  logic [15:0] slot_final_sent,
  input  logic [15:0] slot_sent_e,
  input  logic [15:0] slot_sent_w,

  input  logic        replay_pending,
  input  logic        replay_dir,
  input  logic [1:0]  replay_kind,
  input  logic        replay_skip_valid,
  input  logic [3:0]  replay_skip_slot,
  input  logic [19:0] replay_time,
  input  logic        replay_cancel,
  output logic        replay_take,
  output logic        replay_busy,

  output logic        ls_valid_e,
  output logic        ls_valid_w,
  output logic [3:0]  ls_carrier,
  output logic [31:0] ls_ts,
  output logic [7:0]  ls_mask,
  output logic        ls_final,
  input  logic        ls_ready_e,
  input  logic        ls_ready_w
);

  localparam logic [1:0] REPLAY_UNSENT = 2'd1;
  localparam logic [1:0] REPLAY_FINAL = 2'd2;

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_SCAN,
    SEQ_LOAD,
    SEQ_OFFER
  } seq_state_t;

  seq_state_t  state;
  logic        take;
  logic        dir;
  logic [1:0]  kind;
  logic        skip_valid;
  logic [3:0]  skip_slot;
  logic [19:0] start_time;
  logic [15:0] taken;
  logic        feeding;
  logic [3:0]  feed_index;
  logic        a_valid;
  logic [3:0]  a_index;
  logic        a_usable;
  logic        a_sent;
  logic        a_final_sent;
  logic [19:0] a_done;
  logic        a_last;
  logic        b_valid;
  logic [3:0]  b_index;
  logic        b_usable;
  logic [19:0] b_age;
  logic        b_last;
  logic        b_better;
  logic        best_valid;
  logic [3:0]  best_slot;
  logic [19:0] best_age;
  logic        ls_ready;
  logic        accepted;
  logic        load_stale;

  assign take = replay_pending && !replay_take;
  assign ls_ready = dir ? ls_ready_w : ls_ready_e;
  assign accepted = (state == SEQ_OFFER) && ls_ready;

  // The ingress can start the carrier's next block between the scan and the load. The slot then
  // holds a block that is being written, with no final sent, so it is skipped for this request.
  // A live stream can also send the block in the replay direction after the scan has read its
  // slot, so an unsent replay checks the sent bit again here.
  assign load_stale = (slot_state[best_slot] != SLOT_COMPLETE)
    || ((kind == REPLAY_FINAL) && !slot_final_sent[best_slot])
    || ((kind == REPLAY_UNSENT) && (dir ? slot_sent_w[best_slot] : slot_sent_e[best_slot]));

  // A new request restarts the sequence, so a later break always replaces an earlier one.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEQ_IDLE;
      replay_take <= 1'b0;
      replay_busy <= 1'b0;
      dir <= 1'b0;
      kind <= '0;
      skip_valid <= 1'b0;
      skip_slot <= '0;
      start_time <= '0;
      taken <= '0;
      feeding <= 1'b0;
      feed_index <= '0;
    end else begin
      replay_take <= take;
      if (take) begin
        state <= SEQ_SCAN;
        replay_busy <= 1'b1;
        dir <= replay_dir;
        kind <= replay_kind;
        skip_valid <= replay_skip_valid;
        skip_slot <= replay_skip_slot;
        start_time <= replay_time;
        taken <= '0;
        feeding <= 1'b1;
        feed_index <= '0;
      end else if (replay_cancel && (state != SEQ_IDLE)) begin
        state <= SEQ_IDLE;
        replay_busy <= 1'b0;
        feeding <= 1'b0;
      end else begin
        case (state)
          SEQ_SCAN: begin
            if (feeding) begin
              feed_index <= feed_index + 4'd1;
              feeding <= (feed_index != 4'd15);
            end
            if (b_valid && b_last) begin
              if (best_valid || b_better) begin
                state <= SEQ_LOAD;
              end else begin
                state <= SEQ_IDLE;
                replay_busy <= 1'b0;
              end
            end
          end
          SEQ_LOAD: begin
            if (load_stale) begin
              taken[best_slot] <= 1'b1;
              state <= SEQ_SCAN;
              feeding <= 1'b1;
              feed_index <= '0;
            end else begin
              state <= SEQ_OFFER;
            end
          end
          SEQ_OFFER: begin
            if (accepted) begin
              taken[ls_carrier] <= 1'b1;
              state <= SEQ_SCAN;
              feeding <= 1'b1;
              feed_index <= '0;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // read one slot per cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_index <= '0;
      a_usable <= 1'b0;
      a_sent <= 1'b0;
      a_final_sent <= 1'b0;
      a_done <= '0;
      a_last <= 1'b0;
    end else begin
      a_valid <= feeding && (state == SEQ_SCAN) && !take && !replay_cancel;
      a_index <= feed_index;
      a_usable <= (slot_state[feed_index] == SLOT_COMPLETE) && !taken[feed_index]
        && !(skip_valid && (skip_slot == feed_index));
      a_sent <= dir ? slot_sent_w[feed_index] : slot_sent_e[feed_index];
      a_final_sent <= slot_final_sent[feed_index];
      a_done <= slot_done_time[feed_index];
      a_last <= (feed_index == 4'd15);
    end
  end

  // measure age from the break and apply the kind
  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      b_index <= '0;
      b_usable <= 1'b0;
      b_age <= '0;
      b_last <= 1'b0;
    end else begin
      b_valid <= a_valid && !take && !replay_cancel;
      b_index <= a_index;
      b_age <= start_time - a_done;
      b_last <= a_last;
      case (kind)
        REPLAY_UNSENT: b_usable <= a_usable && !a_sent;
        REPLAY_FINAL: b_usable <= a_usable && a_final_sent;
        default: b_usable <= a_usable;
      endcase
    end
  end

  // keep the oldest eligible slot
  assign b_better = b_valid && b_usable && (b_age <= replay_window)
    && (!best_valid || (b_age > best_age));

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
      best_slot <= '0;
      best_age <= '0;
    end else if (take || (state != SEQ_SCAN)) begin
      best_valid <= 1'b0;
    end else if (b_better) begin
      best_valid <= 1'b1;
      best_slot <= b_index;
      best_age <= b_age;
    end
  end

  // offer the slot to the aligner of the replay direction
  always_ff @(posedge clk) begin
    if (rst) begin
      ls_valid_e <= 1'b0;
      ls_valid_w <= 1'b0;
      ls_carrier <= '0;
      ls_ts <= '0;
      ls_mask <= '0;
      ls_final <= 1'b0;
    end else if (take || replay_cancel || accepted) begin
      ls_valid_e <= 1'b0;
      ls_valid_w <= 1'b0;
    end else if ((state == SEQ_LOAD) && !load_stale) begin
      ls_valid_e <= !dir;
      ls_valid_w <= dir;
      ls_carrier <= best_slot;
      ls_ts <= slot_ts[best_slot];
      ls_mask <= (kind == REPLAY_FINAL) ? slot_head_mask[best_slot] : own_mask;
      ls_final <= (kind == REPLAY_FINAL);
    end
  end

endmodule

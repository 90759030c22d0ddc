// Receive block unpack

module rx_unpack
  import bingol_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         clock_on,
  input  logic         align_on,

  input  logic         fifo_valid,
  input  logic [1:0]   fifo_kind,
  input  logic         fifo_last,
  input  logic         fifo_err,
  input  logic [255:0] fifo_data,
  input  logic         fifo_flush,
  output logic         fifo_rd_en,
  input  logic         port_break,

  input  logic         align_full,
  input  logic [2:0]   align_slot,
  output logic         hdr_valid,
  output logic [31:0]  hdr_ts,
  output logic [3:0]   hdr_carrier,
  output logic [7:0]   hdr_mask,
  output logic         hdr_final,
  output logic [2:0]   hdr_slot,
  output logic         word_valid,
  output logic [2:0]   word_slot,
  output logic [5:0]   word_index,
  output logic [127:0] word_data,
  output logic         end_valid,
  output logic [2:0]   end_slot,
  output logic         end_ok,
  output logic         hdr_err,
  output logic         pkt_err,
  output logic         drop_overflow,
  output logic         idle
);

  // block state
  logic       blk_open;
  logic       dropping;
  logic       end_pending;
  logic       end_pending_ok;
  logic       high_half;
  logic [4:0] entry_index;
  logic [2:0] slot;

  // decisions for this cycle
  logic       take;
  logic       do_hdr;
  logic       do_word;
  logic       do_end;
  logic       do_end_ok;
  logic       do_hdr_err;
  logic       do_drop;
  logic       last_entry;

  // output registers
  logic         hdr_valid_reg;
  logic         word_valid_reg;
  logic [5:0]   word_index_reg;
  logic [127:0] data_reg;
  logic         end_valid_reg;
  logic         end_ok_reg;
  logic         hdr_err_reg;
  logic         drop_reg;
  logic         idle_reg;

  assign last_entry = entry_index == 5'd31;

  // decide one event per cycle
  // A header or bad header that meets an open block ends that block first and is taken in the
  // next cycle. An end after the last word always comes one cycle after that word. A break
  // declared on the port ends an open block as bad, and its remaining words are discarded.
  always_comb begin
    take = 1'b0;
    do_hdr = 1'b0;
    do_word = 1'b0;
    do_end = 1'b0;
    do_end_ok = 1'b0;
    do_hdr_err = 1'b0;
    do_drop = 1'b0;
    if (fifo_flush) begin
      do_end = blk_open | end_pending;
      do_end_ok = end_pending & end_pending_ok;
    end else if (end_pending) begin
      do_end = 1'b1;
      do_end_ok = end_pending_ok;
    end else if (port_break & blk_open) begin
      do_end = 1'b1;
    end else if (fifo_valid) begin
      if (fifo_kind == KIND_HDR) begin
        if (blk_open) begin
          do_end = 1'b1;
        end else if (align_full | ~align_on) begin
          take = 1'b1;
          do_drop = 1'b1;
        end else begin
          take = 1'b1;
          do_hdr = 1'b1;
        end
      end else if (fifo_kind == KIND_BAD) begin
        if (blk_open) begin
          do_end = 1'b1;
        end else begin
          take = 1'b1;
          do_hdr_err = 1'b1;
        end
      end else if (blk_open) begin
        if (fifo_err) begin
          take = 1'b1;
          do_end = 1'b1;
        end else begin
          take = high_half;
          do_word = 1'b1;
        end
      end else begin
        take = 1'b1;
      end
    end
  end

  // Only pop while this region's clock runs, or the entry would be lost.
  assign fifo_rd_en = take & clock_on;

  // step the block state
  always_ff @(posedge clk) begin
    if (rst) begin
      blk_open <= 1'b0;
      dropping <= 1'b0;
      end_pending <= 1'b0;
      end_pending_ok <= 1'b0;
      high_half <= 1'b0;
      entry_index <= '0;
      slot <= '0;
    end else if (fifo_flush) begin
      blk_open <= 1'b0;
      dropping <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      if (do_end) begin
        blk_open <= 1'b0;
        end_pending <= 1'b0;
      end

      if (do_hdr) begin
        blk_open <= 1'b1;
        dropping <= 1'b0;
        slot <= align_slot;
        high_half <= 1'b0;
        entry_index <= '0;
        end_pending <= fifo_last;
        end_pending_ok <= 1'b0;
      end

      if (do_drop) begin
        dropping <= ~fifo_last;
      end

      if (do_hdr_err) begin
        dropping <= 1'b0;
      end

      // discard the rest of a dropped packet
      if (take & ~blk_open & (fifo_kind == KIND_DATA) & fifo_last) begin
        dropping <= 1'b0;
      end

      if (do_word) begin
        high_half <= ~high_half;
        if (high_half) begin
          entry_index <= entry_index + 1'b1;
          if (fifo_last | last_entry) begin
            blk_open <= 1'b0;
            end_pending <= 1'b1;
            end_pending_ok <= fifo_last & last_entry;
          end
        end
      end
    end
  end

  // register the pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_valid_reg <= 1'b0;
      word_valid_reg <= 1'b0;
      end_valid_reg <= 1'b0;
      end_ok_reg <= 1'b0;
      hdr_err_reg <= 1'b0;
      drop_reg <= 1'b0;
      idle_reg <= 1'b1;
    end else begin
      hdr_valid_reg <= do_hdr;
      word_valid_reg <= do_word;
      end_valid_reg <= do_end;
      end_ok_reg <= do_end & do_end_ok;
      hdr_err_reg <= do_hdr_err;
      drop_reg <= do_drop & align_on;
      idle_reg <= ~(blk_open | dropping | end_pending | do_hdr | do_word | do_end | do_drop
        | do_hdr_err);
    end
  end

  // Header fields and block words share one register, because hdr_valid and word_valid never
  // come together. The header keeps its own bit positions, so hdr_* are valid only with hdr_valid.
  // The register loads in every cycle, because it is read only in the cycle after do_hdr or
  // do_word. Keeping the take decision and the FIFO flush off its 128 enables saves the levels
  // that the receive FIFO's far side cannot afford.
  always_ff @(posedge clk) begin
    if ((fifo_kind == KIND_DATA) & high_half) begin
      data_reg <= fifo_data[255:128];
    end else begin
      data_reg <= fifo_data[127:0];
    end
  end

  // record the word index
  always_ff @(posedge clk) begin
    if (do_word) begin
      word_index_reg <= {entry_index, high_half};
    end
  end

  assign hdr_valid = hdr_valid_reg;
  assign hdr_ts = data_reg[HDR_TS_LSB +: 32];
  assign hdr_carrier = data_reg[HDR_CARRIER_LSB +: 4];
  assign hdr_mask = data_reg[HDR_MASK_LSB +: 8];
  assign hdr_final = data_reg[HDR_FINAL];
  assign hdr_slot = slot;
  assign word_valid = word_valid_reg;
  assign word_slot = slot;
  assign word_index = word_index_reg;
  assign word_data = data_reg;
  assign end_valid = end_valid_reg;
  assign end_slot = slot;
  assign end_ok = end_ok_reg;
  assign hdr_err = hdr_err_reg;
  assign pkt_err = end_valid_reg & ~end_ok_reg;
  assign drop_overflow = drop_reg;
  assign idle = idle_reg;

endmodule

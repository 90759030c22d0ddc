// Ring transmit port

module ring_tx
  import bingol_pkg::*;
(
  input  logic         core_clk,
  input  logic         side_clk,
  input  logic         core_rst,

  output logic         tx_room,
  input  logic         pkt_start,
  input  logic [31:0]  pkt_ts,
  input  logic [3:0]   pkt_carrier,
  input  logic [7:0]   pkt_mask,
  input  logic         pkt_final,
  input  logic         pkt_word_valid,
  input  logic [127:0] pkt_word,
  input  logic         pkt_end,
  input  logic         pkt_ok,

  input  logic         rfail,
  input  logic [11:0]  idle_interval,
  output logic         side_idle,

  input  logic         ring_tx_clk,
  input  logic         ring_tx_rst,
  output logic [255:0] tx_data,
  output logic         tx_valid,
  output logic         tx_sop,
  output logic         tx_eop,
  input  logic         tx_ready
);

  localparam int ENTRY_WIDTH = 258;
  localparam int FIFO_DEPTH = 4;
  localparam logic [6:0] PACKET_WORDS = 7'd33;

  // packet being written
  logic         pkt_active;
  logic         end_wait;
  logic [5:0]   base_addr;
  logic [6:0]   word_count;
  logic [6:0]   cur_count;
  logic [6:0]   end_count;
  logic         take_start;
  logic         take_word;
  logic         pair_done;
  logic [127:0] low_word;
  logic         hdr_pending;
  logic         hdr_final;
  logic [3:0]   hdr_carrier;
  logic [7:0]   hdr_mask;
  logic [31:0]  hdr_ts;
  logic [255:0] hdr_word;
  logic         pay_pending;
  logic [127:0] high_word;
  logic [5:0]   pay_addr;
  logic         commit;

  // committed packets and their reads
  logic [6:0]   ready_count;
  logic [6:0]   ready_drop;
  logic [6:0]   ready_kept;
  logic [6:0]   ready_read;
  logic [5:0]   rd_addr;
  logic [5:0]   rd_index;
  logic         read_issue;
  logic         fifo_room;
  logic         read_skip;
  logic         p1_valid;
  logic         p1_sop;
  logic         p1_eop;
  logic         p2_valid;
  logic         p2_sop;
  logic         p2_eop;
  logic         tx_room_reg;
  logic         side_idle_reg;

  // packet buffer port
  logic         write_pair;
  logic         write_pay;
  logic         write_hdr;
  logic         buf_ce;
  logic         buf_we;
  logic [5:0]   buf_addr;
  logic [255:0] buf_wdata;
  logic [255:0] buf_rdata;

  // FIFO ports
  logic [$clog2(FIFO_DEPTH):0] fifo_free;
  logic         fifo_wr_flush;
  logic [ENTRY_WIDTH-1:0] ring_entry;
  logic         ring_entry_valid;
  logic         ring_flush;
  logic         ring_rd_en;

  // ring side
  logic         rfail_ring;
  logic [11:0]  interval_ring;
  logic         rfail_send;
  logic [11:0]  quiet_count;
  logic         idle_due;
  logic         in_packet;
  logic         advance;
  logic         moving;
  logic         load_fifo;
  logic         load_cut;
  logic         load_idle;
  logic         entry_sop;
  logic         entry_eop;
  logic [63:0]  patched_low;
  logic [255:0] idle_word;
  logic [255:0] out_data;
  logic         out_valid;
  logic         out_sop;
  logic         out_eop;

  // take the combiner's packet
  // A pkt_start while a packet is open restarts it in the same place. One during end_wait is
  // ignored, which cannot happen while the combiner waits for tx_room.
  assign take_start = pkt_start & ~end_wait;
  assign cur_count = take_start ? 7'd0 : word_count;
  assign take_word = pkt_word_valid & (pkt_active | take_start) & ~cur_count[6];
  assign pair_done = take_word & cur_count[0];
  assign end_count = cur_count + {6'd0, take_word};
  assign commit = end_wait & ~hdr_pending & ~pay_pending;

  always_ff @(posedge side_clk) begin
    if (core_rst) begin
      pkt_active <= 1'b0;
      end_wait <= 1'b0;
      word_count <= '0;
      hdr_pending <= 1'b0;
      pay_pending <= 1'b0;
      base_addr <= '0;
    end else begin
      if (take_start) begin
        pkt_active <= 1'b1;
        hdr_pending <= 1'b1;
      end else if (write_hdr) begin
        hdr_pending <= 1'b0;
      end

      pay_pending <= pair_done & read_issue;

      word_count <= end_count;

      // commit a whole packet, drop anything else
      if (pkt_end & (pkt_active | take_start)) begin
        pkt_active <= 1'b0;
        if (pkt_ok & (end_count == 7'd64)) begin
          end_wait <= 1'b1;
        end else begin
          hdr_pending <= 1'b0;
        end
      end

      if (commit) begin
        end_wait <= 1'b0;
        base_addr <= base_addr + PACKET_WORDS[5:0];
      end
    end
  end

  // keep the header fields and pair the block words
  always_ff @(posedge side_clk) begin
    if (take_start) begin
      hdr_final <= pkt_final;
      hdr_carrier <= pkt_carrier;
      hdr_mask <= pkt_mask;
      hdr_ts <= pkt_ts;
    end

    if (take_word & ~cur_count[0]) begin
      low_word <= pkt_word;
    end

    if (pair_done) begin
      high_word <= pkt_word;
    end
  end

  // A payload word is written in the cycle its pair completes, or in the next cycle if a read
  // took the buffer. The low word is still held then because a new one is stored only at the
  // end of that cycle. Either way the word count rounded up gives its address.
  assign hdr_word = make_header(PTYPE_SUM, hdr_final, 1'b0, hdr_carrier, hdr_mask, 6'd32, hdr_ts);
  assign pay_addr = base_addr + word_count[6:1] + {5'd0, word_count[0]};

  // The FIFO room is the free count less the word in the output register stage. A read in the
  // SRAM stage never counts, because it blocks the next read anyway. The count is not
  // registered and reads always win the buffer port, because one extra cycle in this loop
  // would leave a hole in a packet with the FIFO at four entries.
  // Reads never come in two cycles running, so a delayed payload word always gets the next
  // cycle, and the header takes any slot left over.
  assign fifo_room = fifo_free > {{$clog2(FIFO_DEPTH){1'b0}}, p2_valid};
  assign read_issue = (ready_count != 7'd0) & ~p1_valid & ~fifo_wr_flush & fifo_room;
  assign write_pair = pair_done & ~read_issue;
  assign write_pay = write_pair | pay_pending;
  assign write_hdr = hdr_pending & ~write_pay & ~read_issue;

  // check that a delayed payload word never meets a read
  always_ff @(posedge side_clk) begin
    if (!core_rst) begin
      assert (!(pay_pending && read_issue));
    end
  end

  assign buf_ce = read_issue | write_pay | write_hdr;
  assign buf_we = write_pay | write_hdr;

  always_comb begin
    if (pay_pending) begin
      buf_wdata = {high_word, low_word};
    end else if (pair_done) begin
      buf_wdata = {pkt_word, low_word};
    end else begin
      buf_wdata = hdr_word;
    end
  end

  always_comb begin
    if (read_issue) begin
      buf_addr = rd_addr;
    end else if (write_pay) begin
      buf_addr = pay_addr;
    end else begin
      buf_addr = base_addr;
    end
  end

  sram_64x256 u_txbuf (
    .clk   (side_clk),
    .rst   (core_rst),
    .ce    (buf_ce),
    .we    (buf_we),
    .addr  (buf_addr),
    .wdata (buf_wdata),
    .rdata (buf_rdata)
  );

  // read committed packets into the FIFO
  // A flush of the FIFO drops the rest of the packet being read, so reading resumes at the
  // start of the next whole packet.
  assign read_skip = fifo_wr_flush & (rd_index != 6'd0);
  assign ready_drop = read_skip ? (PACKET_WORDS - {1'b0, rd_index}) : 7'd0;

  // Both counts are formed in parallel so that read_issue, which is late, only selects one.
  assign ready_kept = ready_count + (commit ? PACKET_WORDS : 7'd0) - ready_drop;
  assign ready_read = ready_count + (commit ? PACKET_WORDS - 7'd1 : 7'h7F);

  always_ff @(posedge side_clk) begin
    if (core_rst) begin
      ready_count <= '0;
      rd_addr <= '0;
      rd_index <= '0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      ready_count <= read_issue ? ready_read : ready_kept;

      if (read_skip) begin
        rd_addr <= rd_addr + ready_drop[5:0];
        rd_index <= '0;
      end else if (read_issue) begin
        rd_addr <= rd_addr + 6'd1;
        rd_index <= (rd_index == 6'd32) ? 6'd0 : rd_index + 6'd1;
      end

      p1_valid <= read_issue;
      p2_valid <= p1_valid & ~fifo_wr_flush;
    end
  end

  always_ff @(posedge side_clk) begin
    p1_sop <= rd_index == 6'd0;
    p1_eop <= rd_index == 6'd32;
    p2_sop <= p1_sop;
    p2_eop <= p1_eop;
  end

  // report room and idle
  always_ff @(posedge side_clk) begin
    if (core_rst) begin
      tx_room_reg <= 1'b0;
      side_idle_reg <= 1'b1;
    end else begin
      tx_room_reg <= ~pkt_active & ~end_wait & ~pkt_start & (ready_count < 7'd32);
      side_idle_reg <= ~pkt_active & ~end_wait & ~pkt_start & (ready_count == 7'd0) & ~p1_valid
        & ~p2_valid & ~hdr_pending & ~pay_pending;
    end
  end

  assign tx_room = tx_room_reg;
  assign side_idle = side_idle_reg;

  // Four entries keep a packet on the link without holes. A slot freed by the ring side is
  // refilled within 5 core cycles (4.7 ns), which is under the 2 ring cycles (5.12 ns, 5.09 ns
  // with the ring clock 0.5 % fast) left before the new word must clear the read synchroniser.
  // The ring side registers the word itself, so the FIFO has no output register.
  async_fifo #(
    .WIDTH      (ENTRY_WIDTH),
    .DEPTH      (FIFO_DEPTH),
    .OUTPUT_REG (1'b0)
  ) u_fifo (
    .wr_clk   (core_clk),
    .wr_rst   (core_rst),
    .wr_en    (p2_valid),
    .wr_data  ({p2_sop, p2_eop, buf_rdata}),
    .wr_ready (),
    .wr_full  (),
    .wr_flush (fifo_wr_flush),
    .wr_free  (fifo_free),
    .rd_clk   (ring_tx_clk),
    .rd_rst   (ring_tx_rst),
    .rd_en    (ring_rd_en),
    .rd_data  (ring_entry),
    .rd_valid (ring_entry_valid),
    .rd_empty (),
    .rd_flush (ring_flush)
  );

  // bring the core levels into the ring clock
  sync_bits #(.WIDTH(13)) u_level_sync (
    .clk (ring_tx_clk),
    .d   ({rfail, idle_interval}),
    .q   ({rfail_ring, interval_ring})
  );

  // A core reset ends a packet in flight early and leaves rfail clear until the core runs.
  assign rfail_send = rfail_ring & ~ring_flush;

  // choose the next word on the link
  assign entry_sop = ring_entry[257];
  assign entry_eop = ring_entry[256];
  assign advance = ~out_valid | tx_ready;
  assign moving = out_valid & tx_ready;
  // The count still reads one less in the last quiet cycle, so the idle header is loaded at its
  // end and follows exactly IDLE_INTERVAL quiet cycles. In the cycle a word moves the count
  // restarts, so only an interval of 0 lets the next idle follow at once.
  assign idle_due = moving ? (interval_ring == 12'd0)
    : ((13'(quiet_count) + 13'd1) >= 13'(interval_ring));
  assign load_fifo = advance & ring_entry_valid;
  assign load_cut = advance & ~ring_entry_valid & in_packet & ring_flush;
  assign load_idle = advance & ~ring_entry_valid & ~in_packet & idle_due;
  assign ring_rd_en = load_fifo;

  // patch rfail into the header and recompute its check
  always_comb begin
    patched_low = ring_entry[63:0];
    patched_low[HDR_RFAIL] = rfail_send;
    patched_low[HDR_CHECK_LSB +: 8] = header_check(patched_low);
  end

  assign idle_word = make_header(PTYPE_IDLE, 1'b0, rfail_send, 4'd0, 8'd0, 6'd0, 32'd0);

  always_ff @(posedge ring_tx_clk) begin
    if (ring_tx_rst) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      in_packet <= 1'b0;
    end else if (load_fifo) begin
      out_valid <= 1'b1;
      out_sop <= entry_sop;
      out_eop <= entry_eop;
      in_packet <= ~entry_eop & (entry_sop | in_packet);
    end else if (load_cut) begin
      out_valid <= 1'b1;
      out_sop <= 1'b0;
      out_eop <= 1'b1;
      in_packet <= 1'b0;
    end else if (load_idle) begin
      out_valid <= 1'b1;
      out_sop <= 1'b1;
      out_eop <= 1'b1;
    end else if (advance) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_tx_clk) begin
    if (load_fifo) begin
      out_data <= entry_sop ? {ring_entry[255:64], patched_low} : ring_entry[255:0];
    end else if (load_cut) begin
      out_data <= '0;
    end else if (load_idle) begin
      out_data <= idle_word;
    end
  end

  // count the cycles since the last word was loaded or left
  always_ff @(posedge ring_tx_clk) begin
    if (ring_tx_rst | load_fifo | load_cut | load_idle | (out_valid & tx_ready)) begin
      quiet_count <= '0;
    end else if (quiet_count != 12'hFFF) begin
      quiet_count <= quiet_count + 12'd1;
    end
  end

  assign tx_data = out_data;
  assign tx_valid = out_valid;
  assign tx_sop = out_sop;
  assign tx_eop = out_eop;

endmodule

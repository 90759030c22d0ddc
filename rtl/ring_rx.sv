// Ring receive port

module ring_rx
  import bingol_pkg::*;
(
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic [255:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic         rx_error,
  output logic         rx_pkt_seen,
  output logic         rx_sum_seen,
  output logic         rx_rfail,

  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_rd_en,
  output logic         core_rd_valid,
  output logic [1:0]   core_rd_kind,
  output logic         core_rd_last,
  output logic         core_rd_err,
  output logic [255:0] core_rd_data,
  output logic         core_flush
);

  localparam int ENTRY_WIDTH = 260;

  // port registers
  logic [255:0] in_data;
  logic         in_valid;
  logic         in_sop;
  logic         in_eop;
  logic         in_error;
  logic         in_rst;

  // parser
  logic         word_live;
  logic         hdr_pass;
  logic         hdr_is_sum;
  logic         pkt_open;
  logic [4:0]   pkt_count;
  logic         last_slot;
  logic         good_end;
  logic         next_valid;
  logic [1:0]   next_kind;
  logic         next_last;
  logic         next_err;
  logic         next_open;
  logic         pkt_seen_reg;
  logic         sum_seen_reg;
  logic         rfail_reg;

  // FIFO writer
  logic         entry_start;
  logic         entry_is_data;
  logic         fifo_open;
  logic         fifo_cut;
  logic         write_en;
  logic [1:0]   write_kind;
  logic         write_last;
  logic         write_err;
  logic         written;
  logic         write_ready;
  logic         write_flush;

  logic [ENTRY_WIDTH-1:0] read_entry;

  // Port flops take the pins with nothing in front. The delayed reset in_rst then rejects a word
  // that arrived during the last reset cycle.
  always_ff @(posedge rx_clk) begin
    in_data <= rx_data;
    in_valid <= rx_valid;
    in_sop <= rx_sop;
    in_eop <= rx_eop;
    in_error <= rx_error;
    in_rst <= rx_rst;
  end

  // check the header
  assign word_live = in_valid & ~in_rst;
  assign hdr_pass = header_ok(in_data);
  assign hdr_is_sum = in_data[HDR_PTYPE_LSB +: 2] == PTYPE_SUM;

  // toggle the seen bits on passing headers
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      pkt_seen_reg <= 1'b0;
      sum_seen_reg <= 1'b0;
      rfail_reg <= 1'b0;
    end else if (word_live & in_sop & hdr_pass) begin
      pkt_seen_reg <= ~pkt_seen_reg;
      rfail_reg <= in_data[HDR_RFAIL];
      if (hdr_is_sum) begin
        sum_seen_reg <= ~sum_seen_reg;
      end
    end
  end

  assign rx_pkt_seen = pkt_seen_reg;
  assign rx_sum_seen = sum_seen_reg;
  assign rx_rfail = rfail_reg;

  // classify the word into a FIFO entry
  assign last_slot = pkt_count == 5'd31;
  assign good_end = in_eop & last_slot & ~in_error;

  always_comb begin
    next_valid = 1'b0;
    next_kind = KIND_DATA;
    next_last = 1'b0;
    next_err = 1'b0;
    next_open = pkt_open;
    if (word_live) begin
      if (in_sop) begin
        next_open = 1'b0;
        if (hdr_pass & hdr_is_sum) begin
          // A sum header that carries eop has no payload, so it ends bad at once.
          next_valid = 1'b1;
          next_kind = KIND_HDR;
          next_last = in_eop;
          next_err = in_eop;
          next_open = ~in_eop;
        end else if (hdr_pass) begin
          // An idle header inside a sum packet ends that packet with an error entry.
          next_valid = pkt_open;
          next_last = 1'b1;
          next_err = 1'b1;
        end else begin
          next_valid = 1'b1;
          next_kind = KIND_BAD;
        end
      end else if (pkt_open) begin
        next_valid = 1'b1;
        next_last = in_eop | last_slot;
        next_err = (in_eop | last_slot) & ~good_end;
        next_open = ~(in_eop | last_slot);
      end
    end
  end

  // track the packet being received
  always_ff @(posedge rx_clk) begin
    if (write_flush) begin
      pkt_open <= 1'b0;
      pkt_count <= '0;
    end else if (word_live) begin
      pkt_open <= next_open;
      if (in_sop) begin
        pkt_count <= '0;
      end else if (pkt_open) begin
        pkt_count <= pkt_count + 1'b1;
      end
    end
  end

  // choose the word to write
  // A packet that loses an entry to a full FIFO is cut. The rest of it is dropped, and an error
  // entry ends it in the FIFO as soon as there is room, unless the next header ends it first.
  assign entry_start = next_valid & (next_kind != KIND_DATA);
  assign entry_is_data = next_valid & (next_kind == KIND_DATA);

  always_comb begin
    write_en = 1'b0;
    write_kind = next_kind;
    write_last = next_last;
    write_err = next_err;
    if (entry_start) begin
      write_en = 1'b1;
    end else if (entry_is_data & fifo_open & ~fifo_cut) begin
      write_en = 1'b1;
    end else if (fifo_open & fifo_cut) begin
      write_en = 1'b1;
      write_kind = KIND_DATA;
      write_last = 1'b1;
      write_err = 1'b1;
    end
  end

  assign written = write_en & write_ready;

  // follow the packet state inside the FIFO
  always_ff @(posedge rx_clk) begin
    if (write_flush) begin
      fifo_open <= 1'b0;
      fifo_cut <= 1'b0;
    end else if (entry_start) begin
      if (written) begin
        fifo_open <= (next_kind == KIND_HDR) & ~next_last;
        fifo_cut <= 1'b0;
      end else begin
        fifo_cut <= 1'b1;
      end
    end else if (write_en) begin
      if (~written) begin
        fifo_cut <= 1'b1;
      end else if (write_last) begin
        fifo_open <= 1'b0;
      end
    end
  end

  // Four entries are enough. The writer comes back to a slot 4 rx cycles after filling it and
  // needs 2 of them to see it freed, so an entry must move to the output register within
  // 5.12 ns of its write. That takes at most 3 core cycles (2.8 ns), because the reader takes
  // an entry every 2 core cycles and the side gate opens 2 cycles after core_rd_valid.
  async_fifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (4)
  ) u_fifo (
    .wr_clk   (rx_clk),
    .wr_rst   (rx_rst),
    .wr_en    (write_en),
    .wr_data  ({write_kind, write_last, write_err, in_data}),
    .wr_ready (write_ready),
    .wr_full  (),
    .wr_flush (write_flush),
    .wr_free  (),
    .rd_clk   (core_clk),
    .rd_rst   (core_rst),
    .rd_en    (core_rd_en),
    .rd_data  (read_entry),
    .rd_valid (core_rd_valid),
    .rd_empty (),
    .rd_flush (core_flush)
  );

  assign core_rd_kind = read_entry[259:258];
  assign core_rd_last = read_entry[257];
  assign core_rd_err = read_entry[256];
  assign core_rd_data = read_entry[255:0];

endmodule

// Dual-clock FIFO

module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter bit OUTPUT_REG = 1'b1
) (
  input  logic                     wr_clk,
  input  logic                     wr_rst,
  input  logic                     wr_en,
  input  logic [WIDTH-1:0]         wr_data,
  output logic                     wr_ready,
  output logic                     wr_full,
  output logic                     wr_flush,
  output logic [$clog2(DEPTH):0]   wr_free,

  input  logic                     rd_clk,
  input  logic                     rd_rst,
  input  logic                     rd_en,
  output logic [WIDTH-1:0]         rd_data,
  output logic                     rd_valid,
  output logic                     rd_empty,
  output logic                     rd_flush
);

  localparam int AW = $clog2(DEPTH);

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] gray);
    logic [AW:0] value;
    value[AW] = gray[AW];
    for (int b = AW - 1; b >= 0; b--) begin
      value[b] = value[b+1] ^ gray[b];
    end
    return value;
  endfunction

  logic [WIDTH-1:0] mem [DEPTH];

  // write side state
  logic [AW:0] wr_bin;
  logic [AW:0] wr_gray;
  logic [AW:0] rd_gray_at_wr;
  logic [AW:0] rd_bin_at_wr;
  logic [AW:0] wr_used;
  logic        wr_hold;
  logic        wr_req;
  logic        rd_req_at_wr;
  logic        rd_ack_at_wr;
  logic        wr_cause;
  logic        wr_stop;
  logic        wr_push;

  // read side state
  logic [AW:0] rd_bin;
  logic [AW:0] rd_gray;
  logic [AW:0] wr_gray_at_rd;
  logic        rd_req;
  logic        rd_ack;
  logic        wr_req_at_rd;
  logic        wr_req_at_rd_d;
  logic        rd_stop;
  logic        rd_load;

  // bring each side's pointer and flush state across
  sync_bits #(.WIDTH(AW + 1)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_at_wr)
  );

  sync_bits #(.WIDTH(2)) u_rd_state_sync (
    .clk (wr_clk),
    .d   ({rd_req, rd_ack}),
    .q   ({rd_req_at_wr, rd_ack_at_wr})
  );

  sync_bits #(.WIDTH(AW + 1)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  sync_bits #(.WIDTH(1)) u_wr_state_sync (
    .clk (rd_clk),
    .d   (wr_req),
    .q   (wr_req_at_rd)
  );

  // A reset on either side runs a four-phase flush. The write side raises wr_req, the read side
  // zeroes its pointer and acknowledges, and the write side zeroes its own and drops wr_req.
  // Each side freezes its pointer until the other is known to have stopped, so neither side
  // ever compares against a pointer that is about to jump.
  assign wr_cause = wr_rst | rd_req_at_wr;
  assign wr_stop = wr_hold | wr_cause;

  // step the write-side flush handshake
  always_ff @(posedge wr_clk) begin
    if (wr_req) begin
      if (rd_ack_at_wr & ~wr_cause) begin
        wr_req <= 1'b0;
        wr_hold <= 1'b0;
      end
    end else if (wr_stop & ~rd_ack_at_wr) begin
      wr_req <= 1'b1;
      wr_hold <= 1'b1;
    end else if (wr_cause) begin
      wr_hold <= 1'b1;
    end
  end

  // count free entries
  // The count is taken straight from the synchroniser, without a register, because every cycle
  // of lag in this loop costs FIFO depth. The read pointer is zeroed before the acknowledge that
  // ends wr_hold, so it has settled to zero by the time the count is used again.
  assign rd_bin_at_wr = from_gray(rd_gray_at_wr);
  assign wr_used = wr_bin - rd_bin_at_wr;
  assign wr_full = (wr_bin[AW] != rd_bin_at_wr[AW]) && (wr_bin[AW-1:0] == rd_bin_at_wr[AW-1:0]);
  assign wr_ready = ~wr_stop & ~wr_full;
  assign wr_flush = wr_stop;
  assign wr_free = wr_stop ? '0 : (AW + 1)'(DEPTH) - wr_used;
  assign wr_push = wr_en & wr_ready;

  // advance the write pointer
  always_ff @(posedge wr_clk) begin
    if (wr_req & rd_ack_at_wr) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end
  end

  // store the word
  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      mem[wr_bin[AW-1:0]] <= wr_data;
    end
  end

  // step the read-side flush handshake
  always_ff @(posedge rd_clk) begin
    rd_req <= rd_rst | (rd_req & ~wr_req_at_rd);
    rd_ack <= wr_req_at_rd & wr_req_at_rd_d & ~rd_rst;
    wr_req_at_rd_d <= wr_req_at_rd;
  end

  // The extra cycle after wr_req falls covers a pointer bit that resolves one edge late.
  assign rd_stop = rd_rst | rd_req | wr_req_at_rd | wr_req_at_rd_d;

  // advance the read pointer
  always_ff @(posedge rd_clk) begin
    if (wr_req_at_rd) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_load) begin
      rd_bin <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end
  end

  assign rd_flush = rd_stop;
  assign rd_empty = ~rd_valid;

  if (OUTPUT_REG) begin : g_output_reg
    logic             out_valid;
    logic [WIDTH-1:0] out_data;

    assign rd_load = ~rd_stop & (rd_gray != wr_gray_at_rd) & (~out_valid | rd_en);

    // hold the head word in the output register
    always_ff @(posedge rd_clk) begin
      if (rd_stop) begin
        out_valid <= 1'b0;
      end else if (rd_load) begin
        out_valid <= 1'b1;
      end else if (rd_en) begin
        out_valid <= 1'b0;
      end
    end

    always_ff @(posedge rd_clk) begin
      if (rd_load) begin
        out_data <= mem[rd_bin[AW-1:0]];
      end
    end

    // The reader's own reset is left out of rd_valid, so the reset tree does not run on into the
    // reader's data enables. The reader is in reset in that cycle too, and out_valid clears at
    // the next edge.
    assign rd_data = out_data;
    assign rd_valid = out_valid & ~(rd_req | wr_req_at_rd | wr_req_at_rd_d);
  end else begin : g_output_mux
    // The head word is read straight from the storage, so the reader must register it. The
    // path starts at write-clock flops and is covered by the constraint between the clocks.
    assign rd_valid = ~rd_stop & (rd_gray != wr_gray_at_rd);
    assign rd_load = rd_valid & rd_en;
    assign rd_data = mem[rd_bin[AW-1:0]];
  end

endmodule

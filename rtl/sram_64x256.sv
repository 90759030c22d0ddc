// Packet buffer memory

module sram_64x256 (
  input  logic         clk,
  input  logic         rst,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] macro_out;
  logic         read_d;
  logic [255:0] rdata_reg;

  fakeram7_64x256 u_sram (
    .rd_out  (macro_out),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // mark the cycle after a read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_d <= 1'b0;
    end else begin
      read_d <= ce & ~we;
    end
  end

  // register the macro output
  always_ff @(posedge clk) begin
    if (read_d) begin
      rdata_reg <= macro_out;
    end
  end

  assign rdata = rdata_reg;

endmodule

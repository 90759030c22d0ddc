// Register ring pair

module ring_pair (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,
  input  logic [7:0]  reg_in_data,
  input  logic        reg_in_valid,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        irq,
  output logic        trigger
);
  logic [7:0] out_data_original, out_data_mutant, addr_original, addr_mutant;
  logic [31:0] wdata_original, wdata_mutant;
  logic out_valid_original, out_valid_mutant, irq_original, irq_mutant;
  logic req_original, req_mutant, write_original, write_mutant;

  reg_ring u_original (
    .clk, .rst, .core_rst, .reg_in_data, .reg_in_valid,
    .reg_out_data(out_data_original), .reg_out_valid(out_valid_original), .reg_irq(irq_original),
    .req(req_original), .req_write(write_original), .req_addr(addr_original), .req_wdata(wdata_original),
    .ack, .ack_rdata, .ack_error, .irq
  );

  reg_ring_mutant u_mutant (
    .clk, .rst, .core_rst, .reg_in_data, .reg_in_valid,
    .reg_out_data(out_data_mutant), .reg_out_valid(out_valid_mutant), .reg_irq(irq_mutant),
    .req(req_mutant), .req_write(write_mutant), .req_addr(addr_mutant), .req_wdata(wdata_mutant),
    .ack, .ack_rdata, .ack_error, .irq
  );

  // Compare every output
  assign trigger = {out_data_original, out_valid_original, irq_original, req_original, write_original,
      addr_original, wdata_original}
    != {out_data_mutant, out_valid_mutant, irq_mutant, req_mutant, write_mutant, addr_mutant, wdata_mutant};
endmodule

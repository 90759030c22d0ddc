// Register ring pair invariant

module ring_invariant (
  input clk, input rst, input core_rst,
  input [7:0] reg_in_data, input reg_in_valid,
  input ack, input [31:0] ack_rdata, input ack_error, input irq,
  output trigger, output invariant
);
  wire a_valid, job, mine, fifo;
  wire [2:0] a_pos, state;
  wire [3:0] hold_wr, hold_rd;
  wire [8:0] original_0, original_1, original_2, original_3, original_4, original_5, original_6, original_7;
  wire [7:0] mutant_0, mutant_1, mutant_2, mutant_3, mutant_4, mutant_5, mutant_6, mutant_7;
  reg held = 1'b0;

  ring_core u_core (
    .clk(clk), .rst(rst), .core_rst(core_rst), .reg_in_data(reg_in_data), .reg_in_valid(reg_in_valid),
    .ack(ack), .ack_rdata(ack_rdata), .ack_error(ack_error), .irq(irq), .trigger(trigger),
    .\u_original.a_valid (a_valid), .\u_original.a_pos (a_pos), .\u_original.job (job),
    .\u_original.frame_mine_q (mine), .\u_original.frame_fifo_q (fifo),
    .\u_original.access_state (state),
    .\u_original.hold_wr (hold_wr), .\u_original.hold_rd (hold_rd),
    .\u_original.hold[0] (original_0), .\u_original.hold[1] (original_1),
    .\u_original.hold[2] (original_2), .\u_original.hold[3] (original_3),
    .\u_original.hold[4] (original_4), .\u_original.hold[5] (original_5),
    .\u_original.hold[6] (original_6), .\u_original.hold[7] (original_7),
    .\u_mutant.hold[0] (mutant_0), .\u_mutant.hold[1] (mutant_1),
    .\u_mutant.hold[2] (mutant_2), .\u_mutant.hold[3] (mutant_3),
    .\u_mutant.hold[4] (mutant_4), .\u_mutant.hold[5] (mutant_5),
    .\u_mutant.hold[6] (mutant_6), .\u_mutant.hold[7] (mutant_7)
  );

  wire [71:0] original = {original_7, original_6, original_5, original_4, original_3, original_2, original_1, original_0};
  wire [63:0] mutant = {mutant_7, mutant_6, mutant_5, mutant_4, mutant_3, mutant_2, mutant_1, mutant_0};

  // Track the response window
  wire pending = job | (state == 3'd1) | (state == 3'd2) | (state == 3'd3);
  wire begin_frame = a_valid & (a_pos == 3'd0);
  always @(posedge clk) held <= !rst & pending & (held | begin_frame);

  // Let one frame arrive while the response is pending
  always @* assume (!(pending & held & begin_frame));

  // Relate the two hold buffers
  // The mutant writes a constant frame mark, which synthesis drops, so its hold
  // entries are eight bits wide and only the bytes are compared.
  wire [3:0] count = hold_wr - hold_rd;
  wire first_original = original[9 * hold_rd[2:0] + 8];
  reg same_bytes;
  integer entry;
  always @* begin
    same_bytes = 1'b1;
    for (entry = 0; entry < 8; entry = entry + 1)
      if (original[9 * entry +: 8] != mutant[8 * entry +: 8])
        same_bytes = 1'b0;
  end

  // Bound the hold by the frames of each window
  assign invariant = same_bytes & (count <= 4'd7) & (a_pos != 3'd7)
    & (!pending | held | ((count == 4'd0) & (a_pos == 3'd0)))
    & (!pending | !held | (first_original & (count != 4'd0) & ((a_pos == 3'd0) | (fifo & (count == {1'b0, a_pos})))))
    & (!mine | (a_pos == 3'd0) | (!pending & !fifo & (count <= 4'd7 - {1'b0, a_pos})));
endmodule

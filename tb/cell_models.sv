// Cell models for the project's own bench runs

module DFFHQNx1_ASAP7_75t_R (output wire QN, input wire CLK, input wire D);
  logic state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule

// The latch is open while the clock is low.
module ICGx2_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

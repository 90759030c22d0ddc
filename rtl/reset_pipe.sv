// Registered reset for one unit

module reset_pipe (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  logic rst_in_n;

  // A kit flop keeps each unit's copy apart. Synthesis merges equal inferred flops, which
  // would drive every unit's reset tree from one point again.
  assign rst_in_n = ~rst_in;

  DFFHQNx1_ASAP7_75t_R u_flop (
    .D(rst_in_n),
    .CLK(clk),
    .QN(rst_out)
  );

endmodule

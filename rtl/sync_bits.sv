// Bit synchroniser

module sync_bits #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The stages carry no reset, so the first stage samples nothing but the foreign bit. The keep
  // attribute on each process stops synthesis from merging two synchronisers of one signal.
  logic [WIDTH-1:0] stage1_reg;
  logic [WIDTH-1:0] sync_reg [STAGES-1];

  // sample the foreign bits
  (* keep *)
  always_ff @(posedge clk) begin
    stage1_reg <= d;
  end

  // resolve through the later stages
  (* keep *)
  always_ff @(posedge clk) begin
    sync_reg[0] <= stage1_reg;
    for (int s = 1; s < STAGES - 1; s++) begin
      sync_reg[s] <= sync_reg[s-1];
    end
  end

  assign q = sync_reg[STAGES-2];

endmodule

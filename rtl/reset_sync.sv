// Reset synchroniser

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // These are the only asynchronous-reset flops of the design.
  logic [STAGES-1:0] stage_reg;

  // assert at once, release after STAGES edges
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_reg <= '1;
    end else begin
      stage_reg <= {stage_reg[STAGES-2:0], 1'b0};
    end
  end

  assign rst = stage_reg[STAGES-1];

endmodule

// DFE ingress

module local_ingress #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [32*LANES-1:0]   dfe_data,
  input  logic [3:0]            dfe_carrier,
  input  logic                  dfe_sob,
  input  logic [31:0]           dfe_ts,
  input  logic                  dfe_valid,
  output logic                  dfe_ready,

  input  logic [2:0]            shift,
  output logic                  drop_pulse,
  output logic                  sob_next,
  output logic [3:0]            sob_next_carrier,

  output logic                  ingress_valid,
  input  logic                  ingress_ready,
  output logic                  ingress_write,
  output logic                  ingress_drop,
  output logic [3:0]            ingress_drop_carrier,
  output logic                  ingress_sob,
  output logic                  ingress_last,
  output logic [3:0]            ingress_carrier,
  output logic [5:0]            ingress_word,
  output logic [31:0]           ingress_ts,
  output logic [127:0]          ingress_data
);

  // capture the pins, without reset so that nothing sits in front of the flops
  logic [32*LANES-1:0] pin_data;
  logic [3:0]          pin_carrier;
  logic                pin_sob;
  logic [31:0]         pin_ts;
  logic                pin_valid;

  always_ff @(posedge clk) begin
    pin_data <= dfe_data;
    pin_carrier <= dfe_carrier;
    pin_sob <= dfe_sob;
    pin_ts <= dfe_ts;
    pin_valid <= dfe_valid;
  end

  // keep ready as the DFE saw it for the beat in the pin flops
  logic pin_ready;
  logic [2:0] shift_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_ready <= 1'b0;
      shift_reg <= 3'd0;
    end else begin
      pin_ready <= dfe_ready;
      shift_reg <= shift;
    end
  end

  logic beat;
  assign beat = pin_valid & pin_ready;

  // frame blocks
  logic        block_active;
  logic [3:0]  block_carrier;
  logic [5:0]  block_word;
  logic [31:0] block_ts;
  logic        discarding;
  logic        orphan_run;

  logic start;
  logic abort;
  logic mismatch;
  logic word_beat;
  logic orphan;

  assign start = beat & pin_sob;
  assign abort = start & block_active;
  assign mismatch = beat & ~pin_sob & block_active & (pin_carrier != block_carrier);
  assign word_beat = start | (beat & block_active & ~mismatch);
  assign orphan = beat & ~pin_sob & ~block_active & ~discarding;

  // a block that starts here takes its slot in the history in the next cycle
  assign sob_next = start;
  assign sob_next_carrier = pin_carrier;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_active <= 1'b0;
      block_carrier <= 4'd0;
      block_word <= 6'd0;
      block_ts <= 32'd0;
      discarding <= 1'b0;
      orphan_run <= 1'b0;
    end else if (start) begin
      block_active <= 1'b1;
      block_carrier <= pin_carrier;
      block_word <= 6'd1;
      block_ts <= pin_ts;
      discarding <= 1'b0;
      orphan_run <= 1'b0;
    end else if (mismatch) begin
      block_active <= 1'b0;
      discarding <= 1'b1;
    end else if (word_beat) begin
      block_word <= block_word + 6'd1;
      if (block_word == 6'd63) begin
        block_active <= 1'b0;
      end
    end else if (orphan) begin
      orphan_run <= 1'b1;
    end
  end

  // count one drop per aborted block and per run of stray beats
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= abort | mismatch | (orphan & ~orphan_run);
    end
  end

  // add the round bit
  logic [LANES-1:0][1:0][16:0] rounded;
  logic [16:0]                 round_bit;

  assign round_bit = (shift_reg == 3'd0) ? 17'd0 : (17'd1 << (shift_reg - 3'd1));

  for (genvar lane = 0; lane < LANES; lane++) begin : g_round
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [15:0] component;
      assign component = pin_data[32*lane + 16*part +: 16];
      assign rounded[lane][part] = {component[15], component} + round_bit;
    end
  end

  logic                        stage_valid;
  logic                        stage_write;
  logic                        stage_drop;
  logic [3:0]                  stage_drop_carrier;
  logic                        stage_sob;
  logic [3:0]                  stage_carrier;
  logic [5:0]                  stage_word;
  logic [LANES-1:0][1:0][16:0] stage_rounded;
  logic [2:0]                  stage_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= word_beat | abort | mismatch;
    end
  end

  always_ff @(posedge clk) begin
    stage_write <= word_beat;
    stage_drop <= abort | mismatch;
    stage_drop_carrier <= block_carrier;
    stage_sob <= start;
    stage_carrier <= start ? pin_carrier : block_carrier;
    stage_word <= start ? 6'd0 : block_word;
    stage_rounded <= rounded;
    stage_shift <= shift_reg;
  end

  // shift and saturate
  // Only a positive sum at or above 2^15 can overflow, because the round bit is added to a
  // 16-bit value. Negative values always fit the shifted range.
  logic [LANES*32-1:0] scaled;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_scale
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [15:0] shifted;
      logic        overflow;
      assign shifted = 16'($signed(stage_rounded[lane][part]) >>> stage_shift);
      assign overflow = ~stage_rounded[lane][part][16] & stage_rounded[lane][part][15];
      assign scaled[32*lane + 16*part +: 16] = overflow ? (16'h7fff >> stage_shift) : shifted;
    end
  end

  // send the entry to the history, which has room for every beat already accepted
  assign ingress_valid = stage_valid;
  assign ingress_write = stage_write;
  assign ingress_drop = stage_drop;
  assign ingress_drop_carrier = stage_drop_carrier;
  assign ingress_sob = stage_sob;
  assign ingress_last = stage_write & (stage_word == 6'd63);
  assign ingress_carrier = stage_carrier;
  assign ingress_word = stage_word;
  assign ingress_ts = block_ts;
  assign ingress_data = 128'(scaled);

  // follow the history credit
  always_ff @(posedge clk) begin
    if (rst) begin
      dfe_ready <= 1'b0;
    end else begin
      dfe_ready <= ingress_ready;
    end
  end

  // check lane count
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (LANES == 4);
    end
  end

endmodule

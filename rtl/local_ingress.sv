// DFE ingress

module local_ingress #(
  parameter int LANES = 4,
  parameter int QUEUE_DEPTH = 8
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

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  typedef struct packed {
    logic        write;
    logic        drop;
    logic [3:0]  drop_carrier;
    logic        sob;
    logic        last;
    logic [3:0]  carrier;
    logic [5:0]  word;
    logic [31:0] ts;
  } control_t;

  typedef struct packed {
    control_t     control;
    logic [127:0] data;
  } entry_t;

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
  control_t                    stage_control;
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
    stage_control.write <= word_beat;
    stage_control.drop <= abort | mismatch;
    stage_control.drop_carrier <= block_carrier;
    stage_control.sob <= start;
    stage_control.last <= word_beat & ~start & (block_word == 6'd63);
    stage_control.carrier <= start ? pin_carrier : block_carrier;
    stage_control.word <= start ? 6'd0 : block_word;
    stage_control.ts <= start ? pin_ts : block_ts;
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

  entry_t push_entry;

  assign push_entry.control = stage_control;
  assign push_entry.data = 128'(scaled);

  // queue entries for the history
  entry_t                  queue [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    push;
  logic                    pop;

  assign push = stage_valid;
  assign pop = ingress_valid & ingress_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  entry_t head;

  assign head = queue[read_pointer];
  assign ingress_valid = (count != '0);
  assign ingress_write = head.control.write;
  assign ingress_drop = head.control.drop;
  assign ingress_drop_carrier = head.control.drop_carrier;
  assign ingress_sob = head.control.sob;
  assign ingress_last = head.control.last;
  assign ingress_carrier = head.control.carrier;
  assign ingress_word = head.control.word;
  assign ingress_ts = head.control.ts;
  assign ingress_data = head.data;

  // drop ready early enough for every beat already on its way
  // Beats that can still arrive after this decision: the one in the pin flops, the one in the
  // round stage, the one accepted at the coming edge and the one after it.
  logic [COUNT_BITS+1:0] committed;

  assign committed = (COUNT_BITS+2)'(count) + (COUNT_BITS+2)'(beat) + (COUNT_BITS+2)'(stage_valid)
    + (COUNT_BITS+2)'(dfe_ready) + (COUNT_BITS+2)'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      dfe_ready <= 1'b0;
    end else begin
      dfe_ready <= (committed <= (COUNT_BITS+2)'(QUEUE_DEPTH));
    end
  end

  // check queue bounds and lane count
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && count == COUNT_BITS'(QUEUE_DEPTH)));
      assert (LANES == 4);
    end
  end

endmodule

// East transmit pair

module tx_pair
  import bingol_pkg::*;
(
  input  logic clk, rst, en_align, en_side,
  input  logic cmd_valid, input logic [1:0] cmd_kind, input logic [3:0] cmd_carrier,
  input  logic [31:0] cmd_ts, input logic [7:0] cmd_mask, cmd_pass_mask, input logic cmd_final,
  input  logic stream_abort, abort_all, release_remote,
  input  logic rem_push, input logic [127:0] rem_data, input logic rem_flush, rem_cancel,
  input  logic [3:0] rem_cancel_count,
  input  logic rd_gnt, rd_valid, input logic [127:0] rd_data, input logic wb_ready,
  input  logic [CARRIERS-1:0][31:0] slot_ts, input logic [CARRIERS-1:0][1:0] slot_state,
  input  logic rfail, input logic [11:0] idle_interval, input logic ring_tx_rst, tx_ready,
  output logic [255:0] tx_data, output logic tx_valid, tx_sop, tx_eop, side_idle
);
  logic align_clk, side_clk;
  logic tx_room, pkt_start, pkt_final, pkt_word_valid, pkt_end, pkt_ok;
  logic [31:0] pkt_ts; logic [3:0] pkt_carrier; logic [7:0] pkt_mask; logic [127:0] pkt_word;

  // Gate each side on its own enable
  ICGx2_ASAP7_75t_R u_cg_align (.CLK(clk), .ENA(en_align), .SE(1'b0), .GCLK(align_clk));
  ICGx2_ASAP7_75t_R u_cg_side (.CLK(clk), .ENA(en_side), .SE(1'b0), .GCLK(side_clk));

  // Wire the combiner and transmit port as in bingol_urc
  combiner #(.LANES(4)) u_comb (
    .clk(align_clk), .rst(rst), .cmd_valid, .cmd_ready(), .cmd_kind, .cmd_cross(1'b0), .cmd_carrier, .cmd_ts, .cmd_mask,
    .cmd_pass_mask, .cmd_final, .stream_abort, .abort_all, .release_remote, .stream_settled(),
    .stream_done(), .stream_ending(), .stream_stale(), .stream_started(), .operand_first(),
    .rem_push, .rem_data, .rem_flush, .rem_cancel, .rem_cancel_count, .rem_count(),
    .rem_overflow(), .rd_req(), .rd_carrier(), .rd_word(), .rd_gnt, .rd_valid, .rd_data, .wb_valid(),
    .wb_carrier(), .wb_word(), .wb_data(), .wb_ready, .rdr_active(), .rdr_carrier(), .rdr_next_word(),
    .rdr_ts(), .final_busy(), .slot_ts, .slot_state, .tx_room, .pkt_start, .pkt_ts, .pkt_carrier, .pkt_mask, .pkt_final,
    .pkt_word_valid, .pkt_word, .pkt_end, .pkt_ok, .port_cross(), .cross_wait(), .cross_busy(),
    .other_cross_wait(1'b0), .other_cross_busy(1'b0), .final_due(1'b0), .cross_room(1'b0),
    .cross_start(), .cross_ts(), .cross_carrier(), .cross_mask(), .cross_final(), .cross_word_valid(),
    .cross_word(), .cross_end(), .cross_ok()
  );

  ring_tx u_tx (
    .core_clk(clk), .side_clk, .core_rst(rst), .tx_room, .pkt_start, .pkt_ts, .pkt_carrier, .pkt_mask,
    .pkt_final, .pkt_word_valid, .pkt_word, .pkt_end, .pkt_ok, .rfail, .idle_interval, .side_idle,
    .ring_tx_clk(clk), .ring_tx_rst, .tx_data, .tx_valid, .tx_sop, .tx_eop, .tx_ready
  );
endmodule

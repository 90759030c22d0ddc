// Bingol-URC top-level testbench

`timescale 1ns / 1ps

module bingol_urc_tb;

  import bingol_pkg::*;

  localparam int LANES = 4;
  localparam int SCRIPT_DEPTH = 32768;
  localparam int IDLE_GAP = 24;
  localparam int REG_TIMEOUT = 400;
  real watchdog_ns = 250000.0;

  // script operations, as written by model/gen_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WAIT = 8'h01;
  localparam logic [7:0] OP_WAIT_UNTIL = 8'h02;
  localparam logic [7:0] OP_REG_WRITE = 8'h03;
  localparam logic [7:0] OP_REG_READ = 8'h04;
  localparam logic [7:0] OP_DFE_BLOCK = 8'h05;
  localparam logic [7:0] OP_RX_PACKET = 8'h06;
  localparam logic [7:0] OP_EXPECT = 8'h07;
  localparam logic [7:0] OP_WAIT_EXPECT = 8'h08;
  localparam logic [7:0] OP_RESET = 8'h09;
  localparam logic [7:0] OP_LINK = 8'h0A;
  localparam logic [7:0] OP_RFAIL = 8'h0B;
  localparam logic [7:0] OP_MARK = 8'h0C;
  localparam logic [7:0] OP_TX_READY = 8'h0D;
  localparam logic [7:0] OP_POLL_REG = 8'h0E;
  localparam logic [7:0] OP_DFE_DRAIN = 8'h10;
  localparam logic [7:0] OP_SET_BASE = 8'h11;
  localparam logic [7:0] OP_REG_HOLD = 8'h12;
  localparam logic [7:0] OP_IDLE_CHECK = 8'h13;
  localparam logic [7:0] OP_RFAIL_PULSE = 8'h14;
  localparam logic [7:0] OP_REG_SUM = 8'h15;
  localparam logic [7:0] OP_REPEAT_CHECK = 8'h16;
  localparam logic [7:0] OP_REG_SEEN = 8'h17;
  localparam logic [7:0] OP_IDLE_PRESENT = 8'h18;
  localparam logic [7:0] OP_REG_HOLD_GAP = 8'h19;
  localparam logic [7:0] OP_REG_READ_RESET = 8'h1A;
  localparam logic [7:0] OP_TAG = 8'h1B;
  localparam logic [7:0] OP_REG_TAGGED = 8'h1C;
  localparam logic [7:0] OP_WINDOW = 8'h1D;
  localparam logic [7:0] OP_RX_IDLE = 8'h1E;
  localparam logic [7:0] OP_FINAL_CHECK = 8'h1F;

  // link modes and flags
  localparam int LINK_NORMAL = 0;
  localparam int LINK_SILENT = 1;
  localparam int LINK_STOPPED = 2;
  localparam int LINK_RFAIL = 3;
  localparam int DFE_WRONG_CARRIER = 1;
  localparam int DFE_SHORT = 2;
  localparam int DFE_STRAY = 4;
  localparam int RX_ERROR = 1;
  localparam int RX_IDLE_CUT = 2;
  localparam int RX_HEADER_ONLY = 16;
  localparam int RX_GAPS = 32;
  localparam int RX_SHORT = 64;
  localparam int RX_SOP_END = 128;
  localparam int RX_STOP = 256;
  localparam int RX_RFAIL_AFTER = 512;
  localparam int READY_SLOW = 2;
  localparam int READY_STALLS = 3;
  localparam int READY_HOLD = 4;
  localparam int CHECK_CARRY = 1;
  localparam int CHECK_EARLY = 2;
  localparam int CHECK_COUNT = 4;

  // clocks
  real core_period = 0.941;
  logic core_clk = 1'b0;
  logic east_rx_clk = 1'b0;
  logic west_rx_clk = 1'b0;
  logic ring_tx_clk = 1'b0;
  logic reg_clk = 1'b0;
  bit east_rx_running = 1'b1;
  bit west_rx_running = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.941;
    end
  end

  always #(core_period / 2.0) core_clk = ~core_clk;

  // the three ring clocks differ slightly in period and phase
  initial begin
    #0.31;
    forever begin
      #1.28;
      if (east_rx_running) east_rx_clk = ~east_rx_clk;
    end
  end

  initial begin
    #1.07;
    forever begin
      #1.2805;
      if (west_rx_running) west_rx_clk = ~west_rx_clk;
    end
  end

  initial begin
    #0.66;
    forever #1.2795 ring_tx_clk = ~ring_tx_clk;
  end

  initial begin
    #2.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // resets
  logic core_rst_n = 1'b0;
  logic east_rx_rst_n = 1'b0;
  logic west_rx_rst_n = 1'b0;
  logic ring_tx_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // design ports
  logic [255:0] east_rx_data = '0;
  logic east_rx_valid = 1'b0;
  logic east_rx_sop = 1'b0;
  logic east_rx_eop = 1'b0;
  logic east_rx_error = 1'b0;
  logic [255:0] west_rx_data = '0;
  logic west_rx_valid = 1'b0;
  logic west_rx_sop = 1'b0;
  logic west_rx_eop = 1'b0;
  logic west_rx_error = 1'b0;
  logic [255:0] east_tx_data;
  logic east_tx_valid;
  logic east_tx_sop;
  logic east_tx_eop;
  logic east_tx_ready = 1'b1;
  logic [255:0] west_tx_data;
  logic west_tx_valid;
  logic west_tx_sop;
  logic west_tx_eop;
  logic west_tx_ready = 1'b1;
  logic [32*LANES-1:0] dfe_data = '0;
  logic [3:0] dfe_carrier = '0;
  logic dfe_sob = 1'b0;
  logic [31:0] dfe_ts = '0;
  logic dfe_valid = 1'b0;
  logic dfe_ready;
  logic [7:0] reg_in_data = '0;
  logic reg_in_valid = 1'b0;
  logic [7:0] reg_out_data;
  logic reg_out_valid;
  logic reg_irq;
  logic [11:0] scan_out;

  bingol_urc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .east_rx_clk(east_rx_clk),
    .east_rx_rst_n(east_rx_rst_n),
    .west_rx_clk(west_rx_clk),
    .west_rx_rst_n(west_rx_rst_n),
    .east_rx_data(east_rx_data),
    .east_rx_valid(east_rx_valid),
    .east_rx_sop(east_rx_sop),
    .east_rx_eop(east_rx_eop),
    .east_rx_error(east_rx_error),
    .west_rx_data(west_rx_data),
    .west_rx_valid(west_rx_valid),
    .west_rx_sop(west_rx_sop),
    .west_rx_eop(west_rx_eop),
    .west_rx_error(west_rx_error),
    .ring_tx_clk(ring_tx_clk),
    .ring_tx_rst_n(ring_tx_rst_n),
    .east_tx_data(east_tx_data),
    .east_tx_valid(east_tx_valid),
    .east_tx_sop(east_tx_sop),
    .east_tx_eop(east_tx_eop),
    .east_tx_ready(east_tx_ready),
    .west_tx_data(west_tx_data),
    .west_tx_valid(west_tx_valid),
    .west_tx_sop(west_tx_sop),
    .west_tx_eop(west_tx_eop),
    .west_tx_ready(west_tx_ready),
    .dfe_data(dfe_data),
    .dfe_carrier(dfe_carrier),
    .dfe_sob(dfe_sob),
    .dfe_ts(dfe_ts),
    .dfe_valid(dfe_valid),
    .dfe_ready(dfe_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_in_data(reg_in_data),
    .reg_in_valid(reg_in_valid),
    .reg_out_data(reg_out_data),
    .reg_out_valid(reg_out_valid),
    .reg_irq(reg_irq),
    .scan_en(1'b0),
    .scan_in(12'd0),
    .scan_out(scan_out)
  );

  // failure reporting
  int errors = 0;

  // With +keep_going a failed script runs on to its end, so that a record can count every part.
  bit keep_going = $test$plusargs("keep_going");
  string test_name = "workload";

  function automatic string port_name(input int port);
    return (port == 0) ? "east" : "west";
  endfunction

  task automatic fail(input string reason);
    errors++;
    $display("BENCH FAIL at %0t ns: %s", $realtime, reason);
    $error("%s", reason);
  endtask

  // stimulus samples, the same function as the model's
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] stimulus_sample(input logic [31:0] seed, input logic [31:0] amplitude,
                                                  input int index);
    logic [31:0] raw;
    logic [31:0] index_word;
    logic signed [15:0] i_part;
    logic signed [15:0] q_part;
    if (amplitude == 32'h40) begin
      return seed;
    end
    index_word = index;
    raw = mix32(seed * 32'h9E3779B1 + index_word * 32'h85EBCA77);
    i_part = $signed(raw[15:0]) >>> (16 - amplitude);
    q_part = $signed(raw[31:16]) >>> (16 - amplitude);
    return {q_part, i_part};
  endfunction

  function automatic string header_text(input logic [63:0] header);
    return $sformatf("ptype %0d final %0d rfail %0d carrier %0d mask %02h length %0d ts %08h check %02h",
                     header[1:0], header[2], header[3], header[7:4], header[15:8], header[21:16],
                     header[55:24], header[63:56]);
  endfunction

  // core cycle count and the script's time base
  int unsigned cycle = 0;
  int unsigned base = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // global watchdog
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ----------------------------------------------------------------------
  // DFE driver
  typedef struct {
    logic [3:0] carrier;
    logic [31:0] ts;
    logic [31:0] seed;
    logic [31:0] amplitude;
    int unsigned start;
    int flags;
    int parameter_value;
  } dfe_block_t;

  dfe_block_t dfe_queue[$];
  dfe_block_t dfe_current;
  bit dfe_busy = 1'b0;
  int dfe_beat = 0;
  int dfe_stray_left = 0;
  int dfe_last_beat = 0;
  longint unsigned dfe_valid_cycles = 0;
  longint unsigned dfe_accepted_beats = 0;
  longint unsigned dfe_stall_cycles = 0;
  int dfe_stall_run = 0;
  int dfe_longest_stall = 0;
  int core_reset_cycles = 0;

  function automatic logic [32*LANES-1:0] dfe_beat_data(input dfe_block_t block, input int beat);
    logic [32*LANES-1:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      data[32*lane +: 32] = stimulus_sample(block.seed, block.amplitude, beat * LANES + lane);
    end
    return data;
  endfunction

  task automatic dfe_present(input dfe_block_t block, input int beat, input bit stray);
    dfe_valid <= 1'b1;
    dfe_sob <= (beat == 0) && !stray;
    dfe_ts <= block.ts;
    dfe_carrier <= block.carrier;
    if ((block.flags & DFE_WRONG_CARRIER) != 0 && beat == block.parameter_value && !stray) begin
      dfe_carrier <= block.carrier ^ 4'd1;
    end
    dfe_data <= dfe_beat_data(block, beat);
  endtask

  always @(posedge core_clk) begin
    automatic bit accepted;
    accepted = dfe_valid && dfe_ready;
    if (dfe_valid) dfe_valid_cycles++;
    if (accepted) dfe_accepted_beats++;
    if (dfe_valid && !dfe_ready && core_rst_n) begin
      dfe_stall_cycles++;
      dfe_stall_run++;
      if (dfe_stall_run > dfe_longest_stall) dfe_longest_stall = dfe_stall_run;
    end else begin
      dfe_stall_run = 0;
    end

    // advance on an accepted beat, then offer the next one
    if (dfe_busy && (accepted || !dfe_valid)) begin
      if (accepted) begin
        if (dfe_stray_left > 0) begin
          dfe_stray_left--;
        end else begin
          dfe_beat++;
          if (dfe_beat == 64 && (dfe_current.flags & DFE_WRONG_CARRIER) == 0) ledger_block_done(dfe_current);
        end
      end
      if (dfe_stray_left > 0) begin
        dfe_present(dfe_current, 0, 1'b1);
      end else if (dfe_beat < dfe_last_beat) begin
        dfe_present(dfe_current, dfe_beat, 1'b0);
      end else begin
        dfe_busy = 1'b0;
        dfe_valid <= 1'b0;
        dfe_sob <= 1'b0;
      end
    end
    if (!dfe_busy && dfe_queue.size() > 0 && cycle >= base + dfe_queue[0].start) begin
      dfe_current = dfe_queue.pop_front();
      ledger_block_start(dfe_current);
      dfe_busy = 1'b1;
      dfe_beat = 0;
      dfe_stray_left = ((dfe_current.flags & DFE_STRAY) != 0) ? dfe_current.parameter_value : 0;
      dfe_last_beat = ((dfe_current.flags & DFE_SHORT) != 0) ? dfe_current.parameter_value : 64;
      dfe_present(dfe_current, 0, dfe_stray_left > 0);
    end
  end

  // no DFE transfer while the core is in reset
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_cycles <= core_reset_cycles + 1;
      if (core_reset_cycles >= 2 && dfe_ready) begin
        fail("dfe_ready is 1 while core_rst_n is asserted");
      end
    end else begin
      core_reset_cycles <= 0;
    end
  end

  // ----------------------------------------------------------------------
  // ring neighbours: one driver per receive port
  typedef struct {
    logic [63:0] header;
    logic [31:0] seed;
    logic [31:0] amplitude;
    int unsigned start;
    int flags;
    int parameter_value;
  } rx_packet_t;

  rx_packet_t rx_queue[2][$];
  int link_mode[2] = '{LINK_NORMAL, LINK_NORMAL};
  bit link_last_idle[2] = '{1'b0, 1'b0};
  bit header_burst[2] = '{1'b0, 1'b0};
  int rx_idle_gap[2] = '{IDLE_GAP, IDLE_GAP};

  // a one-word rfail pulse waits for a ring edge in its phase bin against core_clk
  int pulse_step[2] = '{0, 0};
  int pulse_bin[2] = '{0, 0};
  int pulse_bins[2] = '{1, 1};
  real pulse_phase[2] = '{0.0, 0.0};
  realtime core_edge_at = 0.0;

  always @(posedge core_clk) core_edge_at = $realtime;

  function automatic int phase_bin(input int count);
    return int'($floor(($realtime - core_edge_at) / core_period * count)) % count;
  endfunction

  function automatic logic [255:0] idle_word(input bit rfail);
    return make_header(PTYPE_IDLE, 1'b0, rfail, 4'd0, 8'd0, 6'd0, 32'd0);
  endfunction

  // an idle header with its check byte inverted
  function automatic logic [63:0] failed_header();
    logic [255:0] word;
    word = idle_word(1'b0);
    return {~word[63:56], word[55:0]};
  endfunction

  function automatic logic [255:0] rx_payload(input rx_packet_t packet, input int word);
    logic [255:0] data;
    for (int j = 0; j < 8; j++) begin
      data[32*j +: 32] = stimulus_sample(packet.seed, packet.amplitude, word * 8 + j);
    end
    return data;
  endfunction

  // one state machine per port, written once and instantiated twice through a generate loop
  for (genvar port = 0; port < 2; port++) begin : neighbour
    rx_packet_t current;
    bit busy = 1'b0;
    int word = 0;
    int quiet = 0;
    int gap = 0;
    int rfail_gap = 0;
    logic [255:0] data = '0;
    logic valid = 1'b0;
    logic sop = 1'b0;
    logic eop = 1'b0;
    logic error = 1'b0;
    wire clock = (port == 0) ? east_rx_clk : west_rx_clk;

    always @(posedge clock) begin
      valid <= 1'b0;
      sop <= 1'b0;
      eop <= 1'b0;
      error <= 1'b0;
      if (busy && (current.flags & RX_IDLE_CUT) != 0 && word == current.parameter_value) begin
        busy = 1'b0;
        valid <= 1'b1;
        sop <= 1'b1;
        eop <= 1'b1;
        data <= idle_word(link_mode[port] == LINK_RFAIL);
        quiet = 0;
      end else if (busy && (current.flags & RX_STOP) != 0 && word == current.parameter_value) begin
        // the link goes dead inside the packet, while the receive clock runs on
        busy = 1'b0;
        link_mode[port] = LINK_STOPPED;
      end else if (busy && gap > 0) begin
        gap--;
      end else if (busy) begin
        if ((current.flags & RX_GAPS) != 0) gap = current.parameter_value;
        word++;
        valid <= 1'b1;
        data <= rx_payload(current, word - 1);
        if (word == 32 || ((current.flags & RX_SHORT) != 0 && word == current.parameter_value)) begin
          eop <= (current.flags & RX_SOP_END) == 0;
          sop <= (current.flags & RX_SOP_END) != 0;
          error <= (current.flags & RX_ERROR) != 0;
          if ((current.flags & (RX_ERROR | RX_SHORT | RX_SOP_END)) == 0) ledger_partial_end(current.header);
          busy = 1'b0;
          if ((current.flags & RX_RFAIL_AFTER) != 0) rfail_gap = current.parameter_value + 1;
        end
        quiet = 0;
      end else if (rfail_gap > 0) begin
        // the neighbour flags a remote failure right after the packet and keeps the flag
        rfail_gap--;
        if (rfail_gap == 0) begin
          link_mode[port] = LINK_RFAIL;
          valid <= 1'b1;
          sop <= 1'b1;
          eop <= 1'b1;
          data <= idle_word(1'b1);
          quiet = 0;
        end
      end else if (header_burst[port]) begin
        valid <= 1'b1;
        sop <= 1'b1;
        eop <= 1'b1;
        data <= {192'd0, failed_header()};
        quiet = 0;
      end else if (pulse_step[port] == 1 && phase_bin(pulse_bins[port]) == pulse_bin[port]) begin
        pulse_phase[port] = $realtime - core_edge_at;
        pulse_step[port] = 2;
        valid <= 1'b1;
        sop <= 1'b1;
        eop <= 1'b1;
        data <= idle_word(1'b1);
        quiet = 0;
      end else if (pulse_step[port] == 2) begin
        pulse_step[port] = 0;
        valid <= 1'b1;
        sop <= 1'b1;
        eop <= 1'b1;
        data <= idle_word(link_mode[port] == LINK_RFAIL);
        quiet = 0;
      end else if (rx_queue[port].size() > 0 && cycle >= base + rx_queue[port][0].start
                   && link_mode[port] != LINK_STOPPED) begin
        current = rx_queue[port].pop_front();
        busy = (current.flags & RX_HEADER_ONLY) == 0;
        word = 0;
        gap = 0;
        valid <= 1'b1;
        sop <= 1'b1;
        eop <= (current.flags & RX_HEADER_ONLY) != 0;
        data <= {192'd0, current.header};
        quiet = 0;
      end else if (link_last_idle[port] || (quiet >= rx_idle_gap[port]
                   && (link_mode[port] == LINK_NORMAL || link_mode[port] == LINK_RFAIL))) begin
        link_last_idle[port] = 1'b0;
        valid <= 1'b1;
        sop <= 1'b1;
        eop <= 1'b1;
        data <= idle_word(link_mode[port] == LINK_RFAIL);
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  end

  assign east_rx_data = neighbour[0].data;
  assign east_rx_valid = neighbour[0].valid;
  assign east_rx_sop = neighbour[0].sop;
  assign east_rx_eop = neighbour[0].eop;
  assign east_rx_error = neighbour[0].error;
  assign west_rx_data = neighbour[1].data;
  assign west_rx_valid = neighbour[1].valid;
  assign west_rx_sop = neighbour[1].sop;
  assign west_rx_eop = neighbour[1].eop;
  assign west_rx_error = neighbour[1].error;

  // ----------------------------------------------------------------------
  // expected sum packets, in order per transmit port
  typedef struct {
    logic [63:0] header;
    bit optional_packet;
    bit matched;
    int payload_at;
    int id;
    int group;
    int choice;
    bit either_port;
    bit arrived;
  } expect_t;

  expect_t expected[2][$];
  int either_copies[int];

  // expected packets that a counter must match, counted as they arrive
  int tag_of[int];
  int tag_seen[int];
  logic [255:0] payload_store[$];
  int rfail_expect[2] = '{0, 0};
  int truncation_until = 0;
  int tx_ready_mode[2] = '{0, 0};
  int tx_ready_period[2] = '{0, 0};
  int tx_stall_length[2] = '{0, 0};
  int sums_seen[2] = '{0, 0};
  int idles_seen[2] = '{0, 0};
  int idle_interval[2] = '{0, 0};
  int idle_spacings_checked[2] = '{0, 0};

  function automatic bit header_matches(input logic [63:0] seen, input logic [63:0] wanted);
    logic [63:0] field_mask;
    field_mask = 64'h00FF_FFFF_FFFF_FFF7;
    return (seen & field_mask) == (wanted & field_mask);
  endfunction

  task automatic check_sum_packet(input int port, input logic [255:0] words[33]);
    int found;
    logic [63:0] header;
    header = words[0][63:0];
    found = -1;
    for (int k = 0; k < expected[port].size(); k++) begin
      if (!expected[port][k].matched && header_matches(header, expected[port][k].header)) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("%s tx: unexpected sum packet %s", port_name(port), header_text(header)));
      return;
    end
    for (int k = 0; k < found; k++) begin
      if (!expected[port][k].matched && !expected[port][k].optional_packet
          && expected[port][k].group < expected[port][found].group) begin
        fail($sformatf("%s tx: packet %s arrived before expected packet %0d (%s)", port_name(port),
                       header_text(header), expected[port][k].id, header_text(expected[port][k].header)));
        return;
      end
    end
    // optional packets passed over are given up
    for (int k = 0; k < found; k++) begin
      if (expected[port][k].optional_packet && expected[port][k].group < expected[port][found].group) begin
        expected[port][k].matched = 1'b1;
      end
    end
    expected[port][found].matched = 1'b1;
    expected[port][found].arrived = 1'b1;

    // the other packets of a choice are no longer wanted
    if (expected[port][found].choice != 0 && !expected[port][found].either_port) begin
      foreach (expected[port][k]) begin
        if (expected[port][k].choice == expected[port][found].choice) begin
          expected[port][k].matched = 1'b1;
          if (k != found) drop_window(port, expected[port][k].id);
        end
      end
    end

    // a packet wanted on either port may come once more where the script allows it, never a third time
    if (expected[port][found].either_port) begin
      either_copies[expected[port][found].choice]++;
      for (int side = 0; side < 2; side++) begin
        foreach (expected[side][k]) begin
          if (expected[side][k].choice == expected[port][found].choice && !expected[side][k].matched) begin
            if (either_copies[expected[port][found].choice] == 1) expected[side][k].optional_packet = 1'b1;
            else expected[side][k].matched = 1'b1;
          end
        end
      end
    end
    for (int w = 1; w <= 32; w++) begin
      logic [255:0] want;
      want = payload_store[expected[port][found].payload_at + w - 1];
      if (words[w] !== want) begin
        for (int j = 0; j < 8; j++) begin
          if (words[w][32*j +: 32] !== want[32*j +: 32]) begin
            fail($sformatf("%s tx: packet %0d (%s) payload word %0d sample %0d: expected I %0d Q %0d, seen I %0d Q %0d",
                           port_name(port), expected[port][found].id, header_text(header), w - 1, j,
                           $signed(want[32*j +: 16]), $signed(want[32*j+16 +: 16]),
                           $signed(words[w][32*j +: 16]), $signed(words[w][32*j+16 +: 16])));
            return;
          end
        end
      end
    end
    sums_seen[port]++;
    if (tag_of.exists(expected[port][found].id)) tag_seen[tag_of[expected[port][found].id]]++;
    check_window(port, expected[port][found].id);
    $display("  %0t ns %s tx: packet %0d ts %08h carrier %0d mask %02h final %0d as expected",
             $realtime, port_name(port), expected[port][found].id, header[55:24], header[7:4], header[15:8],
             header[2]);
  endtask

  // A window bounds the core cycle at which an expected packet's header leaves its port. A
  // header still missing at the end of its window fails then, not only at the end of the part.
  typedef struct {
    int id;
    int port;
    logic [63:0] header;
    int unsigned start;
    int unsigned first;
    int unsigned last;
    bit any_mask;
  } window_t;

  window_t windows[$];
  int unsigned sop_cycle[2] = '{0, 0};
  logic [63:0] sop_header[2];
  bit sop_open[2] = '{1'b0, 1'b0};
  int windows_met = 0;

  function automatic string window_text(input window_t window);
    return $sformatf("packet %0d carrier %0d ts %08h mask %02h final %0d", window.id, window.header[7:4],
                     window.header[55:24], window.header[15:8], window.header[2]);
  endfunction

  function automatic void drop_window(input int port, input int id);
    for (int k = windows.size() - 1; k >= 0; k--) begin
      if (windows[k].id == id && windows[k].port == port) windows.delete(k);
    end
  endfunction

  task automatic check_window(input int port, input int id);
    for (int k = 0; k < windows.size(); k++) begin
      if (windows[k].id == id && windows[k].port == port) begin
        if (sop_cycle[port] < windows[k].first) begin
          fail($sformatf("%s tx: %s left at cycle %0d, %0d cycles before its window opens at cycle %0d",
                         port_name(port), window_text(windows[k]), sop_cycle[port] - windows[k].start,
                         windows[k].first - sop_cycle[port], windows[k].first - windows[k].start));
        end else if (sop_cycle[port] > windows[k].last) begin
          fail($sformatf("%s tx: %s left at cycle %0d, %0d cycles after its window closed at cycle %0d",
                         port_name(port), window_text(windows[k]), sop_cycle[port] - windows[k].start,
                         sop_cycle[port] - windows[k].last, windows[k].last - windows[k].start));
        end else begin
          windows_met++;
        end
        windows.delete(k);
        return;
      end
    end
  endtask

  // A window of a choice is met by any packet of its block, since the other packets of the
  // choice carry other masks.
  function automatic bit window_header(input logic [63:0] seen, input window_t window);
    if (!window.any_mask) return header_matches(seen, window.header);
    return seen[7:4] == window.header[7:4] && seen[55:24] == window.header[55:24] && seen[2] == window.header[2];
  endfunction

  // fail a header still missing when its window closes, unless its packet is on the way
  always @(posedge core_clk) begin
    for (int k = windows.size() - 1; k >= 0; k--) begin
      if (cycle > windows[k].last && !(sop_open[windows[k].port] && sop_cycle[windows[k].port] <= windows[k].last
                                       && window_header(sop_header[windows[k].port], windows[k]))) begin
        fail($sformatf("%s tx: %s not sent by cycle %0d, where its window closed", port_name(windows[k].port),
                       window_text(windows[k]), windows[k].last - windows[k].start));
        windows.delete(k);
      end
    end
  end

  // ----------------------------------------------------------------------
  // final ledger: blocks that owe a final, partials that ended good, and the finals at the pins
  // A final's header leaves at least 70 cycles after its issue: 64 cycles of fill, since the
  // packet buffer holds a packet until its last word is in, and two ring cycles (5.12 ns) for the
  // write pointer to cross into ring_tx_clk. The early-send check takes the issue that late.
  localparam int ISSUE_TO_HEADER = 70;

  typedef struct {
    logic [35:0] key;
    logic [7:0] mask;
    int unsigned ended;
  } partial_t;

  int final_check_port = -1;
  int final_check_flags = 0;
  int unsigned final_check_wait = 0;
  int unsigned carry_margin = 0;
  int unsigned lead_older = 0;
  int unsigned lead_merge = 0;
  logic [7:0] own_bit = 8'h80;
  logic [7:0] full_mask = 8'hFF;
  int unsigned block_done_at[logic [35:0]];
  bit block_owed[logic [35:0]];
  int unsigned block_replaced_at[logic [35:0]];
  partial_t partials_ended[$];
  int ledger_finals = 0;
  int ledger_carried = 0;
  int ledger_missed = 0;
  int ledger_early = 0;
  int ledger_early_bad = 0;
  int ledger_closed = 0;

  function automatic string block_text(input logic [35:0] key);
    return $sformatf("carrier %0d ts %08h", key[35:32], key[31:0]);
  endfunction

  function automatic void ledger_block_done(input dfe_block_t block);
    if (final_check_port < 0) return;
    block_done_at[{block.carrier, block.ts}] = cycle;
    block_owed[{block.carrier, block.ts}] = 1'b1;
  endfunction

  // A new block of a carrier ends the wait of the one before. Its final may still be on the
  // way to the pins, so it counts as lost only if no final of it has left when the check ends.
  function automatic void ledger_block_start(input dfe_block_t block);
    logic [35:0] replaced[$];
    if (final_check_port < 0) return;
    foreach (block_owed[key]) begin
      if (key[35:32] == block.carrier && key[31:0] != block.ts) replaced.push_back(key);
    end
    foreach (replaced[k]) begin
      block_owed.delete(replaced[k]);
      block_replaced_at[replaced[k]] = cycle;
    end
  endfunction

  function automatic void ledger_partial_end(input logic [63:0] header);
    partial_t partial;
    if (final_check_port < 0 || header[1:0] != PTYPE_SUM || header[HDR_FINAL]) return;
    partial.key = {header[7:4], header[55:24]};
    partial.mask = header[15:8];
    partial.ended = cycle;
    partials_ended.push_back(partial);
  endfunction

  // Largest age plus lead of a block that owes a final at `issue`. The lead counts lead_older
  // for each older owed block and lead_merge for each partial of an owed block that ended good
  // and does not fill the mask, at most one fewer than the older blocks. A partial whose MERGE
  // has already run is counted too, since the pins do not show it.
  function automatic int best_age_lead(input int unsigned issue, output logic [35:0] which);
    int best;
    int merges;
    best = -1;
    which = '0;
    merges = 0;
    foreach (partials_ended[k]) begin
      if (block_owed.exists(partials_ended[k].key) && partials_ended[k].ended <= issue
          && (partials_ended[k].mask | own_bit) != full_mask) merges++;
    end
    foreach (block_owed[key]) begin
      int older;
      int score;
      if (block_done_at[key] > issue) continue;
      older = 0;
      foreach (block_owed[other]) begin
        if (block_done_at[other] < block_done_at[key]) older++;
      end
      score = issue - block_done_at[key] + lead_older * older;
      if (older > 0) score += lead_merge * ((merges < older - 1) ? merges : older - 1);
      if (score > best) begin
        best = score;
        which = key;
      end
    end
    return best;
  endfunction

  task automatic ledger_final(input int port, input logic [63:0] header);
    logic [35:0] key;
    logic [7:0] mask;
    int unsigned issue;
    if (port != final_check_port) return;
    key = {header[7:4], header[55:24]};
    mask = header[15:8];
    ledger_finals++;

    // carry every partial of the block that ended good carry_margin cycles before the header
    if ((final_check_flags & CHECK_CARRY) != 0) begin
      foreach (partials_ended[k]) begin
        if (partials_ended[k].key != key || partials_ended[k].ended + carry_margin > cycle) continue;
        if ((mask & partials_ended[k].mask) == partials_ended[k].mask) begin
          ledger_carried++;
        end else begin
          ledger_missed++;
          fail($sformatf("%s tx: final %s mask %02h left at cycle %0d without the partial of mask %02h that ended good at cycle %0d",
                         port_name(port), block_text(key), mask, cycle - base, partials_ended[k].mask,
                         partials_ended[k].ended - base));
        end
      end
    end

    // A final issued before its own FINAL_WAIT needs an owed block whose age plus lead reached
    // FINAL_WAIT by then.
    issue = cycle - ISSUE_TO_HEADER;
    if ((final_check_flags & CHECK_EARLY) != 0 && mask != full_mask && block_done_at.exists(key)
        && issue < block_done_at[key] + final_check_wait) begin
      logic [35:0] which;
      logic [35:0] older;
      bit older_owed;
      int best;
      ledger_early++;
      best = best_age_lead(issue, which);
      older_owed = 1'b0;
      foreach (block_owed[other]) begin
        if (block_done_at[other] < block_done_at[key] && !older_owed) begin
          older_owed = 1'b1;
          older = other;
        end
      end
      if (best < int'(final_check_wait)) begin
        ledger_early_bad++;
        fail($sformatf("%s tx: final %s mask %02h left at cycle %0d, %0d cycles after its block completed, and no owed block had an age plus lead of FINAL_WAIT (largest %0d cycles, %s)",
                       port_name(port), block_text(key), mask, cycle - base, cycle - block_done_at[key], best,
                       block_text(which)));
      end else if (older_owed) begin
        ledger_early_bad++;
        fail($sformatf("%s tx: final %s mask %02h left at cycle %0d, %0d cycles after its block completed, ahead of the older %s that still owes its final",
                       port_name(port), block_text(key), mask, cycle - base, cycle - block_done_at[key],
                       block_text(older)));
      end
    end
    block_owed.delete(key);
    block_replaced_at.delete(key);
  endtask

  function automatic void ledger_report();
    if (final_check_port < 0) return;
    foreach (block_replaced_at[key]) begin
      $display("  final check: %s got no final, its next block began at cycle %0d", block_text(key),
               block_replaced_at[key] - base);
      ledger_closed++;
    end
    foreach (block_owed[key]) begin
      $display("  final check: %s got no final", block_text(key));
      ledger_closed++;
    end
    $display("%0t ns: final check on %s tx: %0d finals, %0d partials carried, %0d left out, %0d finals before FINAL_WAIT, %0d of them against the early-send rule, %0d blocks without a final",
             $realtime, port_name(final_check_port), ledger_finals, ledger_carried, ledger_missed, ledger_early,
             ledger_early_bad, ledger_closed);
  endfunction

  // newest final per carrier on each transmit port
  logic [31:0] newest_final_ts[2][16];
  logic [7:0] newest_final_mask[2][16];
  bit newest_final_known[2][16];
  int finals_ordered[2] = '{0, 0};

  task automatic check_final_order(input int port, input logic [63:0] header);
    logic [3:0] carrier;
    logic [31:0] ts;
    logic [7:0] mask;
    logic [31:0] difference;
    carrier = header[7:4];
    ts = header[55:24];
    mask = header[15:8];
    finals_ordered[port]++;
    if (!newest_final_known[port][carrier]) begin
      newest_final_known[port][carrier] = 1'b1;
      newest_final_ts[port][carrier] = ts;
      newest_final_mask[port][carrier] = mask;
      return;
    end

    // compare as the RTL does, modulo 2^32
    difference = newest_final_ts[port][carrier] - ts;
    if (difference != 0 && !difference[31]) begin
      fail($sformatf("%s tx: final carrier %0d ts %08h mask %02h after final ts %08h mask %02h of the same carrier",
                     port_name(port), carrier, ts, mask, newest_final_ts[port][carrier],
                     newest_final_mask[port][carrier]));
    end else if (difference == 0 && mask != newest_final_mask[port][carrier]) begin
      fail($sformatf("%s tx: final carrier %0d ts %08h mask %02h after a final of the same ts with mask %02h",
                     port_name(port), carrier, ts, mask, newest_final_mask[port][carrier]));
    end else if (difference != 0) begin
      newest_final_ts[port][carrier] = ts;
      newest_final_mask[port][carrier] = mask;
    end
  endtask

  // A first node sends each of its blocks once on its working transmit port, whether live or
  // from the backlog. The check keys a sum by carrier and timestamp.
  bit repeat_check[2] = '{1'b0, 1'b0};
  realtime first_sent_at[2][logic [35:0]];
  int blocks_once[2] = '{0, 0};

  task automatic check_repeat(input int port, input logic [63:0] header);
    logic [35:0] key;
    key = {header[7:4], header[55:24]};
    if (first_sent_at[port].exists(key)) begin
      fail($sformatf("%s tx: block carrier %0d ts %08h mask %02h sent again, first sent at %0t ns", port_name(port),
                     header[7:4], header[55:24], header[15:8], first_sent_at[port][key]));
    end else begin
      first_sent_at[port][key] = $realtime;
      blocks_once[port]++;
    end
  endtask

  // forget the finals and sent blocks when the core is reset, because the runs restart their timestamps
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int port = 0; port < 2; port++) begin
        for (int carrier = 0; carrier < 16; carrier++) newest_final_known[port][carrier] = 1'b0;
        first_sent_at[port].delete();
      end
    end
  end

  function automatic bit all_matched();
    for (int port = 0; port < 2; port++) begin
      foreach (expected[port][k]) begin
        if (!expected[port][k].matched && !expected[port][k].optional_packet) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // transmit monitors
  for (genvar port = 0; port < 2; port++) begin : monitor
    logic [255:0] words[33];
    int count = 0;
    bit in_packet = 1'b0;
    bit held_off = 1'b0;
    int reset_cycles = 0;
    bit reset_seen = 1'b0;
    int ready_count = 0;
    int stall_left = 0;
    int stall_gap = 0;
    int slow_count = 0;
    int hold_left = 0;
    int mode_seen = 0;
    logic ready_now;
    int ring_cycle = 0;
    int last_word = -1;
    wire [255:0] data = (port == 0) ? east_tx_data : west_tx_data;
    wire valid = (port == 0) ? east_tx_valid : west_tx_valid;
    wire sop = (port == 0) ? east_tx_sop : west_tx_sop;
    wire eop = (port == 0) ? east_tx_eop : west_tx_eop;
    wire ready = (port == 0) ? east_tx_ready : west_tx_ready;

    always @(posedge ring_tx_clk) begin
      // ring_tx in reset: nothing may be offered
      if (!ring_tx_rst_n) begin
        reset_cycles <= reset_cycles + 1;
        if (reset_cycles >= 2 && valid) begin
          fail($sformatf("%s_tx_valid is 1 while ring_tx_rst_n is asserted", port_name(port)));
        end
        if (reset_cycles >= 2) reset_seen <= 1'b1;
      end else begin
        reset_cycles <= 0;
      end

      // judge nothing before the reset has acted, since a gate-level start is random
      if (reset_seen) begin
        // exactly IDLE_INTERVAL quiet ring cycles go before an idle packet, never more before any word
        ring_cycle++;
        if (!ring_tx_rst_n || !ready || tx_ready_mode[port] != 0 || idle_interval[port] == 0
            || cycle <= truncation_until) begin
          last_word = -1;
        end else if (valid && sop && last_word >= 0) begin
          if (data[1:0] == PTYPE_IDLE && ring_cycle - last_word - 1 != idle_interval[port]) begin
            fail($sformatf("%s tx: idle packet after %0d quiet ring cycles, IDLE_INTERVAL is %0d", port_name(port),
                           ring_cycle - last_word - 1, idle_interval[port]));
          end else if (ring_cycle - last_word - 1 > idle_interval[port]) begin
            fail($sformatf("%s tx: %0d quiet ring cycles before a sum packet, IDLE_INTERVAL is %0d", port_name(port),
                           ring_cycle - last_word - 1, idle_interval[port]));
          end
          idle_spacings_checked[port]++;
        end else if (!valid && last_word >= 0 && ring_cycle - last_word - 1 > idle_interval[port] + 1) begin
          fail($sformatf("%s tx: no word for %0d ring cycles, IDLE_INTERVAL is %0d", port_name(port),
                         ring_cycle - last_word - 1, idle_interval[port]));
          last_word = -1;
        end
        if (valid && ready && ring_tx_rst_n) last_word = ring_cycle;

        if (valid && ready) begin
          if (sop) begin
            if (in_packet && cycle > truncation_until) begin
              fail($sformatf("%s tx: sop after %0d words of a packet", port_name(port), count));
            end
            in_packet = 1'b0;
            count = 0;
            held_off = 1'b0;
            if (!header_ok(data)) begin
              fail($sformatf("%s tx: header fails its check: %s", port_name(port), header_text(data[63:0])));
            end else if (rfail_expect[port] != 2 && data[HDR_RFAIL] != rfail_expect[port][0]) begin
              fail($sformatf("%s tx: rfail %0d, expected %0d in %s", port_name(port), data[HDR_RFAIL],
                             rfail_expect[port], header_text(data[63:0])));
            end else if (data[1:0] == PTYPE_IDLE) begin
              if (!eop || data[55:4] != '0) begin
                fail($sformatf("%s tx: bad idle packet %s eop %0d", port_name(port), header_text(data[63:0]), eop));
              end
              idles_seen[port]++;
            end else if (eop) begin
              fail($sformatf("%s tx: sum header with eop", port_name(port)));
            end else begin
              if (data[HDR_FINAL]) check_final_order(port, data[63:0]);
              if (data[HDR_FINAL]) ledger_final(port, data[63:0]);
              else if (repeat_check[port]) check_repeat(port, data[63:0]);
              sop_cycle[port] = cycle;
              sop_header[port] = data[63:0];
              sop_open[port] = 1'b1;
              words[0] = data;
              count = 1;
              in_packet = 1'b1;
            end
          end else if (in_packet) begin
            words[count] = data;
            count++;
            if (eop && count != 33) begin
              if (cycle <= truncation_until) begin
                $display("  %0t ns %s tx: packet cut after %0d words by a reset", $realtime, port_name(port), count);
              end else begin
                fail($sformatf("%s tx: eop after %0d words", port_name(port), count));
              end
              in_packet = 1'b0;
            end else if (count == 33) begin
              if (!eop) begin
                fail($sformatf("%s tx: no eop on word 33 of %s", port_name(port), header_text(words[0][63:0])));
              end
              in_packet = 1'b0;
              check_sum_packet(port, words);
              sop_open[port] = 1'b0;
            end
          end else if (cycle > truncation_until) begin
            fail($sformatf("%s tx: word outside a packet (sop %0d eop %0d)", port_name(port), sop, eop));
          end
        end else if (in_packet && ready && !valid && !held_off && cycle > truncation_until) begin
          fail($sformatf("%s tx: packet %s ran dry after %0d words", port_name(port),
                         header_text(words[0][63:0]), count));
        end
        if (in_packet && !ready) held_off = 1'b1;
      end
    end

    // ready pattern, driven from the ring clock
    always @(posedge ring_tx_clk) begin
      ready_count <= ready_count + 1;
      if (tx_ready_mode[port] == 0) begin
        ready_now = 1'b1;
      end else if (tx_ready_mode[port] == READY_SLOW) begin
        // the slow pattern starts its period when it is set, so that a try can place its last word
        slow_count = (mode_seen == READY_SLOW) ? slow_count + 1 : 0;
        ready_now = (slow_count % tx_ready_period[port]) == 0;
      end else if (tx_ready_mode[port] == READY_HOLD) begin
        if (valid && ready && sop && data[1:0] == PTYPE_IDLE) hold_left = tx_ready_period[port];
        ready_now = hold_left == 0;
        if (hold_left > 0) hold_left--;
      end else if (tx_ready_mode[port] == READY_STALLS) begin
        ready_now = stall_left == 0;
        if (stall_gap > 0) stall_gap--;
        if (stall_left > 0) begin
          stall_left--;
        end else if (stall_gap == 0 && mix32(ready_count) % 1000 < tx_ready_period[port]) begin
          stall_left = (tx_stall_length[port] != 0) ? tx_stall_length[port]
                                                    : 1 + mix32(ready_count + 32'h5bd1e995) % 13;

          // Start stalls of a fixed length 46 ring cycles apart, so that ready is low in at most
          // 13 of any 46 cycles, as the integration notes allow.
          if (tx_stall_length[port] != 0) stall_gap = 46;
        end
      end else begin
        ready_now = (ready_count % tx_ready_period[port]) != 0;
      end
      mode_seen = tx_ready_mode[port];
      if (port == 0) begin
        east_tx_ready <= ready_now;
      end else begin
        west_tx_ready <= ready_now;
      end
    end
  end

  // An idle header is presented exactly IDLE_INTERVAL quiet ring cycles after the last word that
  // moved, however long the MAC held the word before it.
  int idle_present_interval[2] = '{0, 0};
  int idle_presentations[2] = '{0, 0};

  for (genvar port = 0; port < 2; port++) begin : idle_watch
    int ring_cycle = 0;
    int last_move = -1;
    bit waiting = 1'b0;
    wire [255:0] data = (port == 0) ? east_tx_data : west_tx_data;
    wire valid = (port == 0) ? east_tx_valid : west_tx_valid;
    wire sop = (port == 0) ? east_tx_sop : west_tx_sop;
    wire ready = (port == 0) ? east_tx_ready : west_tx_ready;

    always @(posedge ring_tx_clk) begin
      ring_cycle++;
      if (!ring_tx_rst_n || idle_present_interval[port] == 0 || cycle <= truncation_until) begin
        last_move = -1;
        waiting = 1'b0;
      end else begin
        if (valid && sop && data[1:0] == PTYPE_IDLE && !waiting && last_move >= 0) begin
          idle_presentations[port]++;
          if (ring_cycle - last_move - 1 != idle_present_interval[port]) begin
            fail($sformatf("%s tx: idle header presented %0d ring cycles after the last word moved, IDLE_INTERVAL is %0d",
                           port_name(port), ring_cycle - last_move - 1, idle_present_interval[port]));
          end
        end
        waiting = valid && !ready;
        if (valid && ready) last_move = ring_cycle;
      end
    end
  end

  // ----------------------------------------------------------------------
  // register ring master
  typedef logic [7:0] reg_bytes_t[7];

  logic [8:0] reg_stream[$];
  logic [7:0] reg_frame_in[7];
  int reg_in_count = 0;
  reg_bytes_t reg_frames_seen[$];
  int reg_reset_cycles = 0;
  bit reg_reset_seen = 1'b0;

  always @(posedge reg_clk) begin
    reg_in_valid <= 1'b0;
    if (reg_stream.size() > 0) begin
      logic [8:0] item;
      item = reg_stream.pop_front();
      reg_in_valid <= item[8];
      reg_in_data <= item[7:0];
    end
    if (reg_out_valid && reg_reset_seen) begin
      reg_frame_in[reg_in_count] = reg_out_data;
      reg_in_count++;
      if (reg_in_count == 7) begin
        reg_frames_seen.push_back(reg_frame_in);
        reg_in_count = 0;
      end
    end else begin
      if (reg_in_count != 0) begin
        fail($sformatf("register ring: frame of %0d bytes", reg_in_count));
      end
      reg_in_count = 0;
    end
    if (!reg_rst_n) begin
      reg_reset_cycles <= reg_reset_cycles + 1;
      if (reg_reset_cycles >= 2 && reg_out_valid) fail("reg_out_valid is 1 while reg_rst_n is asserted");
      if (reg_reset_cycles >= 2) reg_reset_seen <= 1'b1;
    end else begin
      reg_reset_cycles <= 0;
    end
  end

  task automatic reg_queue_frame(input logic [7:0] hop, input logic [7:0] op, input logic [7:0] address,
                                 input logic [31:0] data);
    logic [7:0] bytes[7];
    bytes = '{hop, op, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    foreach (bytes[k]) reg_stream.push_back({1'b1, bytes[k]});
  endtask

  // wait for `count` frames back; `answered` is 0 after a timeout
  task automatic reg_collect(input int count, output bit answered);
    answered = 1'b0;
    for (int k = 0; k < REG_TIMEOUT; k++) begin
      @(negedge reg_clk);
      if (reg_frames_seen.size() >= count) begin
        answered = 1'b1;
        break;
      end
    end
  endtask

  // one frame out, one frame back
  task automatic reg_frame(input logic [7:0] hop, input logic [7:0] op, input logic [7:0] address,
                           input logic [31:0] data, output logic [7:0] reply[7], output bit answered);
    @(negedge reg_clk);
    reg_frames_seen.delete();
    reg_queue_frame(hop, op, address, data);
    reg_collect(1, answered);
    reply = answered ? reg_frames_seen[0] : '{default: 8'h00};
    reg_frames_seen.delete();
  endtask

  // a frame that arrives while this node's response is pending leaves after the response
  task automatic reg_held_frame(input logic [7:0] address, input logic [31:0] expected, input int delay);
    bit answered;
    reg_bytes_t reply;
    reg_bytes_t passed;
    reg_bytes_t second;
    @(negedge reg_clk);
    reg_frames_seen.delete();
    reg_queue_frame(8'h00, 8'h02, address, 32'd0);
    reg_stream.push_back(9'h000);
    reg_queue_frame(8'h00, 8'h81, 8'h0C, 32'h5AC3_9600 | address);

    // send the next request as soon as the response is in, while the held frame still drains
    reg_collect(1, answered);
    repeat (delay) reg_stream.push_back(9'h000);
    if (answered) reg_queue_frame(8'h00, 8'h02, 8'h00, 32'd0);
    reg_collect(3, answered);
    if (!answered) begin
      fail($sformatf("register ring: %0d frames back from a read with a frame behind it", reg_frames_seen.size()));
      reg_frames_seen.delete();
      return;
    end
    reply = reg_frames_seen[0];
    passed = reg_frames_seen[1];
    second = reg_frames_seen[2];
    reg_frames_seen.delete();
    if (second[1] != 8'h82 || second[2] != 8'h00 || {second[6], second[5], second[4], second[3]} != 32'hB1C0_0004) begin
      fail($sformatf("register ring: read of ID after a held frame answered %02h %02h %02h%02h%02h%02h", second[1],
                     second[2], second[6], second[5], second[4], second[3]));
    end
    if (reply[0] != 8'h00 || reply[1] != 8'h82 || reply[2] != address
        || {reply[6], reply[5], reply[4], reply[3]} != expected) begin
      fail($sformatf("register ring: first frame back %02h %02h %02h %02h%02h%02h%02h, expected the read of %02h",
                     reply[0], reply[1], reply[2], reply[6], reply[5], reply[4], reply[3], address));
    end
    if (passed[0] != 8'h00 || passed[1] != 8'h81 || passed[2] != 8'h0C
        || {passed[6], passed[5], passed[4], passed[3]} != (32'h5AC3_9600 | address)) begin
      fail($sformatf("register ring: held frame came back as %02h %02h %02h %02h%02h%02h%02h", passed[0], passed[1],
                     passed[2], passed[6], passed[5], passed[4], passed[3]));
    end
  endtask

  // A cycle with valid at 0 ends a frame, so a held frame must not follow the response at once.
  bit reg_frame_ends = 1'b0;
  int reg_valid_run = 0;

  always @(posedge reg_clk) begin
    if (reg_out_valid && reg_reset_seen) begin
      reg_valid_run++;
      if (reg_frame_ends && reg_valid_run == 8) fail("register ring: valid stays 1 after the seventh byte of a frame");
    end else begin
      reg_valid_run = 0;
    end
  end

  // a read with hop 0, then after `gap` idle cycles a frame of another node, which must leave whole after the response
  task automatic reg_held_gap(input logic [7:0] address, input logic [7:0] op, input logic [31:0] expected,
                              input int gap);
    bit answered;
    reg_bytes_t reply;
    reg_bytes_t passed;
    @(negedge reg_clk);
    reg_frames_seen.delete();
    reg_queue_frame(8'h00, 8'h02, address, 32'd0);
    repeat (gap) reg_stream.push_back(9'h000);
    reg_queue_frame(8'h00, 8'h82, 8'h07, 32'hC3A5_0000 | gap);
    reg_collect(2, answered);
    if (!answered) begin
      fail($sformatf("register ring: %0d frames back from a read with a frame %0d cycles behind it",
                     reg_frames_seen.size(), gap));
      reg_frames_seen.delete();
      return;
    end
    reply = reg_frames_seen[0];
    passed = reg_frames_seen[1];
    reg_frames_seen.delete();
    if (reply[1] != op || reply[2] != address || {reply[6], reply[5], reply[4], reply[3]} != expected) begin
      fail($sformatf("register ring: read of %02h with a frame %0d cycles behind answered %02h %02h %02h%02h%02h%02h",
                     address, gap, reply[1], reply[2], reply[6], reply[5], reply[4], reply[3]));
    end
    if (passed[1] != 8'h82 || passed[2] != 8'h07 || {passed[6], passed[5], passed[4], passed[3]} != (32'hC3A5_0000 | gap)) begin
      fail($sformatf("register ring: frame %0d cycles behind a read came back as %02h %02h %02h%02h%02h%02h", gap,
                     passed[1], passed[2], passed[6], passed[5], passed[4], passed[3]));
    end else begin
      $display("  %0t ns register read of %02h, frame %0d cycles behind it: both back as expected", $realtime,
               address, gap);
    end
  endtask

  // a read whose last byte is followed `delay` ns later by a core reset is still answered, with the value
  // from before or after the reset
  task automatic reg_read_reset(input logic [7:0] address, input logic [7:0] op, input logic [31:0] expected,
                                input int delay, input int hold);
    bit answered;
    reg_bytes_t reply;
    @(negedge reg_clk);
    reg_frames_seen.delete();
    reg_queue_frame(8'h00, 8'h02, address, 32'd0);
    wait (reg_stream.size() == 0);

    // reset the core `delay` ns after the edge that drives the last byte
    #(delay);
    truncation_until = cycle + hold + 3000;
    core_rst_n = 1'b0;
    repeat (hold) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_collect(1, answered);
    reply = answered ? reg_frames_seen[0] : '{default: 8'h00};
    reg_frames_seen.delete();
    if (!answered) begin
      fail($sformatf("register ring: no answer to the read of %02h with a core reset %0d ns after it", address, delay));
    end else if (reply[1] != op || reply[2] != address || {reply[6], reply[5], reply[4], reply[3]} != expected) begin
      fail($sformatf("register ring: read of %02h with a core reset %0d ns after it answered %02h %02h%02h%02h%02h",
                     address, delay, reply[1], reply[6], reply[5], reply[4], reply[3]));
    end else begin
      $display("  %0t ns register read of %02h with a core reset %0d ns after it: %02h %02h%02h%02h%02h as expected",
               $realtime, address, delay, reply[1], reply[6], reply[5], reply[4], reply[3]);
    end
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [7:0] response, output logic [31:0] value, output bit answered);
    logic [7:0] reply[7];
    reg_frame(8'h00, write ? 8'h01 : 8'h02, address, data, reply, answered);
    response = reply[1];
    value = {reply[6], reply[5], reply[4], reply[3]};
    if (answered && (reply[0] != 8'h00 || reply[2] != address)) begin
      fail($sformatf("register ring: reply hop %02h address %02h to a request for %02h", reply[0], reply[2],
                     address));
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [7:0] response;
    logic [31:0] value;
    bit answered;
    reg_access(1'b1, address, data, response, value, answered);
    if (!answered) begin
      fail($sformatf("register ring: no reply to the write of %02h", address));
    end else if (response != 8'h81 || value != data) begin
      fail($sformatf("register ring: write %02h data %08h: reply %02h data %08h", address, data, response, value));
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [7:0] response, output logic [31:0] value);
    bit answered;
    reg_access(1'b0, address, 32'd0, response, value, answered);
    if (!answered) begin
      fail($sformatf("register ring: no reply to the read of %02h", address));
    end
  endtask

  // forwarding: a request with hop 2 comes back with hop 1, a response passes unchanged
  task automatic reg_forwarding();
    logic [7:0] reply[7];
    bit answered;
    reg_frame(8'h02, 8'h02, 8'h01, 32'hA5A5_0F0F, reply, answered);
    if (!answered || reply[0] != 8'h01 || reply[1] != 8'h02 || reply[2] != 8'h01
        || {reply[6], reply[5], reply[4], reply[3]} != 32'hA5A5_0F0F) begin
      fail($sformatf("register ring: request with hop 2 came back as %02h %02h %02h", reply[0], reply[1], reply[2]));
    end
    reg_frame(8'h00, 8'h82, 8'h05, 32'h1234_5678, reply, answered);
    if (!answered || reply[0] != 8'h00 || reply[1] != 8'h82 || reply[2] != 8'h05
        || {reply[6], reply[5], reply[4], reply[3]} != 32'h1234_5678) begin
      fail("register ring: a response frame did not pass unchanged");
    end
  endtask

  // ----------------------------------------------------------------------
  // resets, one domain at a time
  task automatic pulse_reset(input int domain, input int hold);
    case (domain)
      0: begin
        truncation_until = cycle + hold + 3000;
        core_rst_n = 1'b0;
      end
      1: east_rx_rst_n = 1'b0;
      2: west_rx_rst_n = 1'b0;
      3: begin
        truncation_until = cycle + hold + 300;
        ring_tx_rst_n = 1'b0;
      end
      default: reg_rst_n = 1'b0;
    endcase
    repeat (hold) @(posedge core_clk);
    case (domain)
      0: begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      1: begin
        @(negedge east_rx_clk);
        east_rx_rst_n = 1'b1;
      end
      2: begin
        @(negedge west_rx_clk);
        west_rx_rst_n = 1'b1;
      end
      3: begin
        @(negedge ring_tx_clk);
        ring_tx_rst_n = 1'b1;
      end
      default: begin
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    endcase
  endtask

  // a register access in the first reg_clk cycle after its reset ends may be lost, never wrong
  task automatic reg_access_after_reset();
    logic [7:0] reply[7];
    bit answered;
    reg_frame(8'h00, 8'h02, 8'h00, 32'd0, reply, answered);
    if (answered && (reply[1] != 8'h82 || {reply[6], reply[5], reply[4], reply[3]} != (32'hB1C0_0000 + LANES))) begin
      fail($sformatf("register ring: first access after reset answered %02h %02h%02h%02h%02h", reply[1], reply[6],
                     reply[5], reply[4], reply[3]));
    end
    $display("  %0t ns register access in the first cycle after reset: %s", $realtime,
             answered ? "answered" : "dropped whole");
  endtask

  // read a register and compare all 32 bits
  task automatic expect_register(input logic [7:0] address, input logic [31:0] wanted, input string what);
    logic [7:0] response;
    logic [31:0] value;
    reg_read(address, response, value);
    if (response != 8'h82 || value != wanted) begin
      fail($sformatf("register %02h %s: reply %02h value %0d, expected %0d", address, what, response, value,
                     wanted));
    end else begin
      $display("  %0t ns register %02h %s: %0d as expected", $realtime, address, what, value);
    end
  endtask

  // A core reset flushes both receive FIFOs, so no header that arrives during the reset may be
  // counted. Failed headers fill every receive cycle of the reset, and the last one is sampled just
  // before core_rst_n rises, because only a header that late would outlast a missing flush.
  task automatic core_reset_flush();
    rx_packet_t late_header;
    $display("%0t ns: core reset with a failed header in every receive cycle", $realtime);

    // let both neighbours finish their packets
    while (neighbour[0].busy || neighbour[1].busy || rx_queue[0].size() != 0 || rx_queue[1].size() != 0) begin
      @(posedge core_clk);
    end

    // reset the core under the failed headers
    truncation_until = cycle + 3000;
    core_rst_n = 1'b0;
    header_burst = '{1'b1, 1'b1};
    repeat (50) @(posedge core_clk);
    @(negedge west_rx_clk);
    header_burst = '{1'b0, 1'b0};
    @(posedge west_rx_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);

    // check that none of them was counted
    expect_register(8'h11, 32'd0, "cnt_rx_hdr_err_e after failed headers inside a core reset");
    expect_register(8'h12, 32'd0, "cnt_rx_hdr_err_w after failed headers inside a core reset");

    // send one failed header on each port after the reset
    late_header.header = failed_header();
    late_header.seed = 32'd0;
    late_header.amplitude = 32'd1;
    late_header.start = 0;
    late_header.flags = RX_HEADER_ONLY;
    late_header.parameter_value = 0;
    base = cycle;
    rx_queue[0].push_back(late_header);
    rx_queue[1].push_back(late_header);
    repeat (100) @(posedge core_clk);
    expect_register(8'h11, 32'd1, "cnt_rx_hdr_err_e after one failed header");
    expect_register(8'h12, 32'd1, "cnt_rx_hdr_err_w after one failed header");
  endtask

  // ----------------------------------------------------------------------
  // script interpreter
  logic [255:0] script[SCRIPT_DEPTH];

  function automatic logic [31:0] argument(input logic [255:0] entry, input int k);
    return entry[32*k +: 32];
  endfunction

  task automatic run_script();
    int pc;
    logic [255:0] entry;
    logic [7:0] op;
    logic [7:0] select;
    logic [7:0] response;
    logic [31:0] value;
    pc = 0;
    forever begin
      entry = script[pc];
      op = entry[255:248];
      select = entry[247:240];
      pc++;
      case (op)
        OP_END: return;
        OP_WAIT: repeat (argument(entry, 0)) @(posedge core_clk);
        OP_WAIT_UNTIL: while (cycle < base + argument(entry, 0)) @(posedge core_clk);
        OP_SET_BASE: base = cycle;
        OP_MARK: begin
          string text;
          text = "";
          for (int k = 27; k >= 0; k--) begin
            if (entry[8*k +: 8] != 8'd0) text = {text, string'(entry[8*k +: 8])};
          end
          $display("%0t ns: %s", $realtime, text);
        end
        OP_REG_WRITE: reg_write(argument(entry, 0), argument(entry, 1));
        OP_REG_READ: begin
          reg_read(argument(entry, 0), response, value);
          if (response != argument(entry, 3)) begin
            fail($sformatf("register %02h: reply %02h, expected %02h", argument(entry, 0), response,
                           argument(entry, 3)));
          end else if ((value & argument(entry, 2)) != (argument(entry, 1) & argument(entry, 2))) begin
            fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", argument(entry, 0), value,
                           argument(entry, 1), argument(entry, 2)));
          end
        end
        OP_POLL_REG: begin
          int unsigned limit;
          limit = cycle + argument(entry, 3);
          forever begin
            reg_read(argument(entry, 0), response, value);
            if ((value & argument(entry, 2)) == argument(entry, 1)) break;
            if (cycle > limit) begin
              fail($sformatf("register %02h still reads %08h, waiting for %08h under mask %08h",
                             argument(entry, 0), value, argument(entry, 1), argument(entry, 2)));
              break;
            end
          end
        end
        OP_DFE_BLOCK: begin
          dfe_block_t block;
          block.carrier = select[3:0];
          block.ts = argument(entry, 0);
          block.seed = argument(entry, 1);
          block.amplitude = argument(entry, 2);
          block.start = argument(entry, 3);
          block.flags = argument(entry, 4);
          block.parameter_value = argument(entry, 5);
          dfe_queue.push_back(block);
        end
        OP_RX_PACKET: begin
          rx_packet_t packet;
          packet.header = {argument(entry, 1), argument(entry, 0)};
          packet.seed = argument(entry, 2);
          packet.amplitude = argument(entry, 3);
          packet.start = argument(entry, 4);
          packet.flags = argument(entry, 5);
          packet.parameter_value = argument(entry, 6);
          rx_queue[select[0]].push_back(packet);
        end
        OP_EXPECT: begin
          expect_t item;
          item.header = {argument(entry, 1), argument(entry, 0)};
          item.optional_packet = argument(entry, 2) & 1;
          item.either_port = (argument(entry, 2) & 2) != 0;
          item.matched = 1'b0;
          item.arrived = 1'b0;
          item.id = argument(entry, 3);
          item.group = argument(entry, 4);
          item.choice = argument(entry, 5);
          item.payload_at = payload_store.size();
          if ((argument(entry, 2) & 4) != 0) begin
            item.payload_at = payload_store.size() - 32;
          end else begin
            for (int w = 0; w < 32; w++) begin
              payload_store.push_back(script[pc]);
              pc++;
            end
          end
          expected[select[0]].push_back(item);
        end
        OP_WAIT_EXPECT: begin
          int unsigned limit;
          limit = cycle + argument(entry, 0);
          while (!all_matched() && cycle < limit) @(posedge core_clk);
          if (!all_matched()) begin
            for (int port = 0; port < 2; port++) begin
              foreach (expected[port][k]) begin
                if (!expected[port][k].matched && !expected[port][k].optional_packet) begin
                  fail($sformatf("%s tx: expected packet %0d never came: %s", port_name(port), expected[port][k].id,
                                 header_text(expected[port][k].header)));
                  break;
                end
              end
            end
          end
        end
        OP_RESET: begin
          pulse_reset(select, argument(entry, 0));
          if (select == 4 && argument(entry, 1) != 0) reg_access_after_reset();
        end
        OP_LINK: begin
          if (argument(entry, 0) == LINK_SILENT) link_last_idle[select[0]] = 1'b1;
          link_mode[select[0]] = argument(entry, 0);
          if (select[0] == 0) east_rx_running = argument(entry, 0) != LINK_STOPPED;
          else west_rx_running = argument(entry, 0) != LINK_STOPPED;
        end
        OP_RFAIL: rfail_expect[select[0]] = argument(entry, 0);
        OP_TX_READY: begin
          tx_ready_mode[select[0]] = argument(entry, 0);
          tx_ready_period[select[0]] = argument(entry, 1);
          tx_stall_length[select[0]] = argument(entry, 2);
        end
        OP_DFE_DRAIN: while (dfe_queue.size() > 0 || dfe_busy) @(posedge core_clk);
        OP_REG_HOLD: reg_held_frame(argument(entry, 0), argument(entry, 1), argument(entry, 2));
        OP_IDLE_CHECK: idle_interval[select[0]] = argument(entry, 0);
        OP_TAG: tag_of[argument(entry, 0)] = argument(entry, 1);
        OP_RX_IDLE: rx_idle_gap[select[0]] = argument(entry, 0);
        OP_FINAL_CHECK: begin
          ledger_report();
          final_check_port = (argument(entry, 0) == 0) ? -1 : select[0];
          final_check_flags = argument(entry, 0);
          final_check_wait = argument(entry, 1);
          carry_margin = argument(entry, 2);
          lead_older = argument(entry, 3);
          lead_merge = argument(entry, 4);
          own_bit = argument(entry, 5);
          full_mask = argument(entry, 6);
          block_done_at.delete();
          block_owed.delete();
          block_replaced_at.delete();
          partials_ended.delete();
          ledger_finals = 0;
          ledger_carried = 0;
          ledger_missed = 0;
          ledger_early = 0;
          ledger_early_bad = 0;
          ledger_closed = 0;
        end
        OP_WINDOW: begin
          window_t window;
          window.id = argument(entry, 0);
          window.port = select[0];
          window.header = expected[select[0]][$].header;
          window.start = base;
          window.first = base + argument(entry, 1);
          window.last = (argument(entry, 2) == 32'hFFFF_FFFF) ? 32'hFFFF_FFFF : base + argument(entry, 2);
          window.any_mask = expected[select[0]][$].choice != 0;
          windows.push_back(window);
        end
        OP_REG_TAGGED: begin
          int seen;
          seen = tag_seen.exists(argument(entry, 1)) ? tag_seen[argument(entry, 1)] : 0;
          reg_read(argument(entry, 0), response, value);
          if (argument(entry, 3) == 0 && (response != 8'h82 || value + seen != argument(entry, 2))) begin
            fail($sformatf("register %02h reads %0d with %0d of its packets sent, expected %0d together", argument(entry, 0),
                           value, seen, argument(entry, 2)));
          end else if (argument(entry, 3) != 0 && (response != 8'h82 || value != seen)) begin
            fail($sformatf("register %02h reads %0d with %0d of its packets sent, expected the same", argument(entry, 0),
                           value, seen));
          end else begin
            $display("  %0t ns register %02h: %0d with %0d of its packets sent, as expected", $realtime,
                     argument(entry, 0), value, seen);
          end
        end
        OP_REG_READ_RESET: reg_read_reset(argument(entry, 0), argument(entry, 1), argument(entry, 2),
                                          argument(entry, 3), argument(entry, 4));
        OP_REG_HOLD_GAP: begin
          reg_frame_ends = 1'b1;
          reg_held_gap(argument(entry, 0), argument(entry, 1), argument(entry, 2), argument(entry, 3));
          reg_frame_ends = 1'b0;
        end
        OP_IDLE_PRESENT: begin
          if (argument(entry, 0) == 0) begin
            $display("%0t ns: %0d idle headers checked against the last word moved on %s tx", $realtime,
                     idle_presentations[select[0]], port_name(select[0]));
          end
          idle_present_interval[select[0]] = argument(entry, 0);
        end
        OP_REPEAT_CHECK: begin
          repeat_check[select[0]] = argument(entry, 0) != 0;
          first_sent_at[select[0]].delete();
        end
        OP_REG_SUM: begin
          logic [7:0] second_response;
          logic [31:0] second_value;
          reg_read(argument(entry, 0), response, value);
          reg_read(argument(entry, 1), second_response, second_value);
          if (response != 8'h82 || second_response != 8'h82 || value + second_value != argument(entry, 2)) begin
            fail($sformatf("registers %02h and %02h read %0d and %0d (replies %02h %02h), expected %0d together",
                           argument(entry, 0), argument(entry, 1), value, second_value, response, second_response,
                           argument(entry, 2)));
          end else begin
            $display("  %0t ns registers %02h and %02h: %0d and %0d, %0d together as expected", $realtime,
                     argument(entry, 0), argument(entry, 1), value, second_value, argument(entry, 2));
          end
        end
        OP_REG_SEEN: begin
          int seen;
          seen = 0;
          for (int port = 0; port < 2; port++) begin
            foreach (expected[port][k]) begin
              if (expected[port][k].arrived && expected[port][k].choice >= argument(entry, 1)
                  && expected[port][k].choice <= argument(entry, 2)) seen++;
            end
          end
          reg_read(argument(entry, 0), response, value);
          if (response != 8'h82 || value + seen != argument(entry, 3)) begin
            fail($sformatf("register %02h reads %0d (reply %02h) with %0d packets of choices %0d to %0d seen, expected %0d together",
                           argument(entry, 0), value, response, seen, argument(entry, 1), argument(entry, 2),
                           argument(entry, 3)));
          end else begin
            $display("  %0t ns register %02h: %0d, with %0d packets seen %0d together as expected", $realtime,
                     argument(entry, 0), value, seen, argument(entry, 3));
          end
        end
        OP_RFAIL_PULSE: begin
          pulse_bin[select[0]] = argument(entry, 0);
          pulse_bins[select[0]] = argument(entry, 1);
          pulse_step[select[0]] = 1;
          while (pulse_step[select[0]] != 0) @(posedge core_clk);
          $display("%0t ns: one rfail header on %s rx, %0.3f ns after a core_clk edge (bin %0d of %0d)", $realtime,
                   port_name(select[0]), pulse_phase[select[0]], pulse_bin[select[0]], pulse_bins[select[0]]);
        end
        default: begin
          fail($sformatf("script %s: unknown operation %02h at record %0d", test_name, op, pc - 1));
          return;
        end
      endcase
      if (errors != 0 && !keep_going) return;
    end
  endtask

  string counter_names[16] = '{"cnt_ingress_drop", "cnt_rx_hdr_err_e", "cnt_rx_hdr_err_w", "cnt_rx_err_e",
                                "cnt_rx_err_w", "cnt_align_overflow_e", "cnt_align_overflow_w", "cnt_late_local",
                                "cnt_missing_local", "cnt_drop", "cnt_overlap", "cnt_final_incomplete",
                                "cnt_break_e", "cnt_break_w", "cnt_replay", "cnt_final_lost"};

  // ----------------------------------------------------------------------
  // main sequence
  initial begin
    string path;
    logic [7:0] response;
    logic [31:0] value;
    void'($value$plusargs("test=%s", test_name));
    path = {"tests/cases/", test_name, ".hex"};
    for (int k = 0; k < SCRIPT_DEPTH; k++) script[k] = '0;
    $readmemh(path, script);
    $timeformat(-9, 1, "", 0);
    $display("run %s from %s, core clock %0.3f ns", test_name, path, core_period);

    // release the resets one domain after another
    #40;
    reg_rst_n = 1'b1;
    #7;
    ring_tx_rst_n = 1'b1;
    #5;
    east_rx_rst_n = 1'b1;
    #3;
    west_rx_rst_n = 1'b1;
    #11;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);

    // every run begins with the register ring itself
    reg_read(8'h00, response, value);
    if (response != 8'h82 || value != (32'hB1C0_0000 + LANES)) begin
      fail($sformatf("ID reads %02h %08h", response, value));
    end
    reg_forwarding();

    if (errors == 0) run_script();
    if (errors == 0 && test_name == "resets") core_reset_flush();
    ledger_report();

    // show the counters of a failed run
    if (errors != 0) begin
      string line;
      line = "";
      for (int address = 8'h10; address <= 8'h1F; address++) begin
        reg_read(address, response, value);
        if (response == 8'h82 && value != 0) line = {line, $sformatf(" %s %0d", counter_names[address - 8'h10], value)};
      end
      $display("%0t ns: counters at the end of the run:%s", $realtime, line);
    end

    $display("%0t ns: DFE offered beats in %0d cycles, %0d accepted, held off in %0d cycles (longest %0d)",
             $realtime, dfe_valid_cycles, dfe_accepted_beats, dfe_stall_cycles, dfe_longest_stall);
    if (test_name == "workload") begin
      $display("FIGURE ingress_samples_per_kcycle %0d",
               (dfe_valid_cycles == 0) ? 0 : (dfe_accepted_beats * LANES * 1000) / dfe_valid_cycles);
      $display("FIGURE lanes %0d", LANES);
    end
    $display("%0t ns: %0d sum packets and %0d idle packets checked on east tx, %0d and %0d on west tx",
             $realtime, sums_seen[0], idles_seen[0], sums_seen[1], idles_seen[1]);
    $display("%0t ns: order of %0d finals checked on east tx, %0d on west tx", $realtime, finals_ordered[0],
             finals_ordered[1]);
    $display("%0t ns: word spacing checked against IDLE_INTERVAL %0d times on east tx, %0d on west tx",
             $realtime, idle_spacings_checked[0], idle_spacings_checked[1]);
    $display("%0t ns: %0d blocks checked for a repeat on east tx, %0d on west tx", $realtime, blocks_once[0],
             blocks_once[1]);
    $display("%0t ns: %0d headers inside their windows", $realtime, windows_met);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

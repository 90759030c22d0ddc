// Ring of eight Bingol-URC nodes

`timescale 1ns / 1fs

module ring_tb;

  import bingol_pkg::*;

  localparam int NODES = 8;
  localparam int HEAD = NODES - 1;
  localparam int LANES = 4;
  localparam int FIBRES = 18;
  localparam int EAST = 0;
  localparam int WEST = 1;
  localparam int REG_TIMEOUT = 600;
  localparam real CORE_NS = 0.941;
  localparam real BLOCK_US = 256.0 / 122.88;
  localparam real SLOT_NS = BLOCK_US / 16.0 * 1000.0;
  localparam logic [31:0] TS_BASE = 32'h0001_0000;

  // run settings
  int carriers = 10;
  int periods = 4;
  real window_hop = 110.0;
  real block_spacing = SLOT_NS;
  int watchdog = 150;
  int idle_interval = 8;
  int local_wait = 600;
  int final_wait = 1960;
  int shift = 3;
  bit trace = 1'b0;
  int trace_level = 0;
  int trace_carrier = -1;
  int trace_fibre = -1;

  function automatic real plus_real(input string name, input real fallback);
    real value;
    if (!$value$plusargs({name, "=%f"}, value)) value = fallback;
    return value;
  endfunction

  function automatic int plus_int(input string name, input int fallback);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) value = fallback;
    return value;
  endfunction

  // read the crossing latency of one fibre
  function automatic real crossing(input int link, input int direction);
    return plus_real($sformatf("lat%0d%s", link, (direction == EAST) ? "e" : "w"), plus_real("latency", 20.0));
  endfunction

  // set the ring clocks a few tens of ppm apart
  function automatic real tx_half(input int node);
    int ppm;
    case (node)
      0: ppm = 0;
      1: ppm = 60;
      2: ppm = -40;
      3: ppm = 90;
      4: ppm = -80;
      5: ppm = 20;
      6: ppm = -60;
      default: ppm = 40;
    endcase
    return 1.28 * (1.0 + ppm * 1.0e-6);
  endfunction

  function automatic real tx_phase(input int node);
    return 0.31 + 0.287 * node;
  endfunction

  // spread the DFE starts over +spread ns
  function automatic real dfe_offset(input int node);
    real share;
    case (node)
      0: share = 0.0;
      1: share = 0.61;
      2: share = 0.23;
      3: share = 1.0;
      4: share = 0.42;
      5: share = 0.87;
      6: share = 0.08;
      default: share = 0.55;
    endcase
    return share * plus_real("spread", 100.0);
  endfunction

  // Fibre s = 2k + d carries link k in direction d. Link 7 passes the fronthaul partner: fibres
  // 14 and 15 join it to the head, 16 and 17 to node 0. Both halves of a partner path together
  // take the crossing latency, its one ring cycle of pass-through included.
  function automatic int fibre_sender(input int fibre);
    case (fibre)
      14: return HEAD;
      15: return 0;
      16: return HEAD;
      17: return 0;
      default: return (fibre % 2 == EAST) ? fibre / 2 : fibre / 2 + 1;
    endcase
  endfunction

  function automatic real fibre_delay(input int fibre);
    real period;
    period = 2.0 * tx_half(fibre_sender(fibre));
    case (fibre)
      14, 16: return (crossing(7, EAST) - 3.0 * period) / 2.0;
      15, 17: return (crossing(7, WEST) - 3.0 * period) / 2.0;
      default: return crossing(fibre / 2, fibre % 2) - period;
    endcase
  endfunction

  // place the receive clock at the end of a fibre
  function automatic real fibre_phase(input int fibre);
    case (fibre)
      14: return tx_phase(HEAD) + fibre_delay(14);
      16: return tx_phase(HEAD) + fibre_delay(14) + fibre_delay(16);
      17: return tx_phase(0) + fibre_delay(17);
      15: return tx_phase(0) + fibre_delay(17) + fibre_delay(15);
      default: return tx_phase(fibre_sender(fibre)) + fibre_delay(fibre);
    endcase
  endfunction

  // failure reporting
  int errors = 0;

  // count run times from the start of the traffic
  realtime traffic_start = 0.0;

  function automatic real run_time();
    return $realtime - traffic_start;
  endfunction

  task automatic fail(input string reason);
    errors++;
    $display("RING ERROR at %0.1f ns: %s", run_time(), reason);
  endtask

  // stimulus samples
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

  function automatic logic [31:0] block_seed(input int node, input logic [3:0] carrier, input logic [31:0] ts);
    return mix32(ts ^ {node[3:0], carrier, 24'h5A3C0F});
  endfunction

  function automatic logic [31:0] dfe_sample(input logic [31:0] seed, input int index);
    logic [31:0] index_word;
    index_word = index;
    return mix32(seed * 32'h9E3779B1 + index_word * 32'h85EBCA77);
  endfunction

  // scale one component as the ingress does
  function automatic int scaled(input logic [15:0] component);
    int value;
    int low;
    int high;
    value = $signed(component);
    if (shift > 0) value = (value + (1 << (shift - 1))) >>> shift;
    low = -(1 << (15 - shift));
    high = (1 << (15 - shift)) - 1;
    if (value < low) value = low;
    if (value > high) value = high;
    return value;
  endfunction

  // ----------------------------------------------------------------------
  // shared clocks and resets
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  bit traffic_go = 1'b0;

  initial begin
    #2.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // cut state per fibre
  bit cut_request[FIBRES];
  bit cut_active[FIBRES];
  bit cut_on_sum[FIBRES];

  // register ring bytes into node 0
  logic [7:0] reg_in_data = '0;
  logic reg_in_valid = 1'b0;

  // partner's link state, 0 from the head and 1 from node 0
  bit partner_down[2];

  // ----------------------------------------------------------------------
  // nodes
  for (genvar k = 0; k < NODES; k++) begin : station
    logic core_clk = 1'b0;
    logic tx_clk = 1'b0;
    wire east_rx_clk;
    wire west_rx_clk;
    logic [255:0] tx_data [2];
    logic tx_valid [2];
    logic tx_sop [2];
    logic tx_eop [2];
    wire [255:0] rx_data [2];
    wire rx_valid [2];
    wire rx_sop [2];
    wire rx_eop [2];
    logic [127:0] dfe_data = '0;
    logic [3:0] dfe_carrier = '0;
    logic dfe_sob = 1'b0;
    logic [31:0] dfe_ts = '0;
    logic dfe_valid = 1'b0;
    logic dfe_ready;
    wire [7:0] reg_in_data_k;
    wire reg_in_valid_k;
    logic [7:0] reg_out_data;
    logic reg_out_valid;
    logic reg_irq;
    logic [11:0] scan_out;

    // clocks
    initial begin
      #(0.137 * k + 0.05);
      forever #(CORE_NS / 2.0) core_clk = ~core_clk;
    end

    initial begin
      #(tx_phase(k));
      forever #(tx_half(k)) tx_clk = ~tx_clk;
    end

    // connect the links and the register ring
    if (k == 0) begin : west_link
      assign west_rx_clk = fibre[16].recv_clk;
      assign rx_data[WEST] = fibre[16].data;
      assign rx_valid[WEST] = fibre[16].valid;
      assign rx_sop[WEST] = fibre[16].sop;
      assign rx_eop[WEST] = fibre[16].eop;
      assign reg_in_data_k = reg_in_data;
      assign reg_in_valid_k = reg_in_valid;
    end else begin : west_link
      assign west_rx_clk = fibre[2 * k - 2].recv_clk;
      assign rx_data[WEST] = fibre[2 * k - 2].data;
      assign rx_valid[WEST] = fibre[2 * k - 2].valid;
      assign rx_sop[WEST] = fibre[2 * k - 2].sop;
      assign rx_eop[WEST] = fibre[2 * k - 2].eop;
      assign reg_in_data_k = station[k - 1].reg_out_data;
      assign reg_in_valid_k = station[k - 1].reg_out_valid;
    end

    if (k == HEAD) begin : east_link
      assign east_rx_clk = fibre[15].recv_clk;
      assign rx_data[EAST] = fibre[15].data;
      assign rx_valid[EAST] = fibre[15].valid;
      assign rx_sop[EAST] = fibre[15].sop;
      assign rx_eop[EAST] = fibre[15].eop;
    end else begin : east_link
      assign east_rx_clk = fibre[2 * k + 1].recv_clk;
      assign rx_data[EAST] = fibre[2 * k + 1].data;
      assign rx_valid[EAST] = fibre[2 * k + 1].valid;
      assign rx_sop[EAST] = fibre[2 * k + 1].sop;
      assign rx_eop[EAST] = fibre[2 * k + 1].eop;
    end

    bingol_urc dut (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .east_rx_clk(east_rx_clk),
      .east_rx_rst_n(link_rst_n),
      .east_rx_data(rx_data[EAST]),
      .east_rx_valid(rx_valid[EAST]),
      .east_rx_sop(rx_sop[EAST]),
      .east_rx_eop(rx_eop[EAST]),
      .east_rx_error(1'b0),
      .west_rx_clk(west_rx_clk),
      .west_rx_rst_n(link_rst_n),
      .west_rx_data(rx_data[WEST]),
      .west_rx_valid(rx_valid[WEST]),
      .west_rx_sop(rx_sop[WEST]),
      .west_rx_eop(rx_eop[WEST]),
      .west_rx_error(1'b0),
      .ring_tx_clk(tx_clk),
      .ring_tx_rst_n(link_rst_n),
      .east_tx_data(tx_data[EAST]),
      .east_tx_valid(tx_valid[EAST]),
      .east_tx_sop(tx_sop[EAST]),
      .east_tx_eop(tx_eop[EAST]),
      .east_tx_ready(1'b1),
      .west_tx_data(tx_data[WEST]),
      .west_tx_valid(tx_valid[WEST]),
      .west_tx_sop(tx_sop[WEST]),
      .west_tx_eop(tx_eop[WEST]),
      .west_tx_ready(1'b1),
      .dfe_data(dfe_data),
      .dfe_carrier(dfe_carrier),
      .dfe_sob(dfe_sob),
      .dfe_ts(dfe_ts),
      .dfe_valid(dfe_valid),
      .dfe_ready(dfe_ready),
      .reg_clk(reg_clk),
      .reg_rst_n(reg_rst_n),
      .reg_in_data(reg_in_data_k),
      .reg_in_valid(reg_in_valid_k),
      .reg_out_data(reg_out_data),
      .reg_out_valid(reg_out_valid),
      .reg_irq(reg_irq),
      .scan_en(1'b0),
      .scan_in(12'd0),
      .scan_out(scan_out)
    );

    // send one block per carrier every period, the carriers one slot apart
    typedef struct {
      logic [3:0] carrier;
      logic [31:0] ts;
      realtime start;
    } block_t;

    block_t blocks[$];
    block_t current;
    bit busy = 1'b0;
    int beat = 0;
    int longest_stall = 0;
    int stall = 0;
    int late_starts = 0;
    realtime dfe_last_at[logic [35:0]];

    function automatic logic [127:0] beat_data(input block_t block, input int index);
      logic [31:0] seed;
      logic [127:0] data;
      seed = block_seed(k, block.carrier, block.ts);
      for (int lane = 0; lane < LANES; lane++) data[32*lane +: 32] = dfe_sample(seed, index * LANES + lane);
      return data;
    endfunction

    task automatic present(input int index);
      dfe_valid <= 1'b1;
      dfe_sob <= index == 0;
      dfe_ts <= current.ts;
      dfe_carrier <= current.carrier;
      dfe_data <= beat_data(current, index);
    endtask

    initial begin
      wait (traffic_go);
      for (int period = 0; period < periods; period++) begin
        for (int carrier = 0; carrier < carriers; carrier++) begin
          block_t block;
          block.carrier = carrier;
          block.ts = TS_BASE + 32'(256 * period);
          block.start = traffic_start + period * BLOCK_US * 1000.0 + carrier * block_spacing + dfe_offset(k);
          blocks.push_back(block);
        end
      end
    end

    always @(posedge core_clk) begin
      automatic bit accepted = dfe_valid && dfe_ready;
      if (dfe_valid && !dfe_ready) begin
        stall++;
        if (stall > longest_stall) longest_stall = stall;
      end else begin
        stall = 0;
      end

      // advance on an accepted beat, then offer the next one
      if (busy && accepted) begin
        beat++;
        if (beat < BLOCK_WORDS) begin
          present(beat);
        end else begin
          dfe_last_at[{current.carrier, current.ts}] = $realtime;
          busy = 1'b0;
          dfe_valid <= 1'b0;
          dfe_sob <= 1'b0;
        end
      end
      if (!busy && blocks.size() > 0 && $realtime >= blocks[0].start) begin
        current = blocks.pop_front();
        if ($realtime > current.start + 10.0) late_starts++;
        busy = 1'b1;
        beat = 0;
        present(0);
      end
    end

    // record pin times for the hop
    realtime rx_header_at[logic [35:0]];
    realtime rx_last_at[logic [35:0]];
    realtime end_at[logic [35:0]];
    realtime commit_at[logic [35:0]];
    realtime tx_header_at[logic [35:0]];
    logic [35:0] rx_key;
    bit rx_in_sum = 1'b0;

    localparam int WEST_SENDER = (k == 0) ? HEAD : k - 1;

    always @(posedge west_rx_clk) begin
      if (rx_valid[WEST] && rx_sop[WEST]) begin
        rx_in_sum = rx_data[WEST][1:0] == PTYPE_SUM && !rx_data[WEST][HDR_FINAL];
        rx_key = {rx_data[WEST][7:4], rx_data[WEST][55:24]};
        if (rx_in_sum && !rx_header_at.exists(rx_key)) rx_header_at[rx_key] = $realtime - 2.0 * tx_half(WEST_SENDER);
      end else if (rx_valid[WEST] && rx_eop[WEST] && rx_in_sum) begin
        if (!rx_last_at.exists(rx_key)) rx_last_at[rx_key] = $realtime - 2.0 * tx_half(WEST_SENDER);
        rx_in_sum = 1'b0;
      end
    end

    always @(posedge core_clk) begin
      automatic logic [35:0] key = {dut.u_tx_e.hdr_carrier, dut.u_tx_e.hdr_ts};
      if (dut.u_tx_e.pkt_end && dut.u_tx_e.pkt_active && !dut.u_tx_e.hdr_final && !end_at.exists(key)) begin
        end_at[key] = $realtime;
      end
      if (dut.u_tx_e.commit && !dut.u_tx_e.hdr_final && !commit_at.exists(key)) commit_at[key] = $realtime;
    end

    always @(posedge tx_clk) begin
      automatic logic [35:0] key = {tx_data[EAST][7:4], tx_data[EAST][55:24]};
      if (tx_valid[EAST] && tx_sop[EAST] && tx_data[EAST][1:0] == PTYPE_SUM && !tx_data[EAST][HDR_FINAL]
          && !tx_header_at.exists(key)) begin
        tx_header_at[key] = $realtime - 2.0 * tx_half(k);
      end
    end

    // record when each block completes in the history
    realtime complete_at[logic [35:0]];

    always @(posedge core_clk) begin
      automatic logic [35:0] key = {dut.u_history.complete_carrier, dut.u_history.complete_ts};
      if (dut.u_history.complete && !complete_at.exists(key)) complete_at[key] = $realtime;
    end

    // print node 0's delay from completion to header out, by carrier
    if (k == 0) begin : first_send
      initial begin
        real delay;
        real beat_lag;
        real low;
        real high;
        real lag_low;
        real lag_high;
        int count;
        wait (first_send_go);
        low = 0.0;
        high = 0.0;
        count = 0;
        $display("first node: completion in the history to header out, ns");
        for (int carrier = 0; carrier < carriers; carrier++) begin
          real carrier_low;
          real carrier_high;
          int seen;
          seen = 0;
          foreach (tx_header_at[key]) begin
            if (key[35:32] == carrier && complete_at.exists(key) && dfe_last_at.exists(key)) begin
              delay = tx_header_at[key] - complete_at[key];
              beat_lag = complete_at[key] - dfe_last_at[key];
              if (seen == 0 || delay < carrier_low) carrier_low = delay;
              if (seen == 0 || delay > carrier_high) carrier_high = delay;
              if (count == 0 || delay < low) low = delay;
              if (count == 0 || delay > high) high = delay;
              if (count == 0 || beat_lag < lag_low) lag_low = beat_lag;
              if (count == 0 || beat_lag > lag_high) lag_high = beat_lag;
              seen++;
              count++;
            end
          end
          if (seen > 0) begin
            $display("  carrier %2d  %0d blocks  min %6.1f  max %6.1f", carrier, seen, carrier_low, carrier_high);
          end
        end
        if (count > 0) begin
          $display("  last DFE beat to completion  min %0.1f  max %0.1f", lag_low, lag_high);
          $display("FIGURE first_send_ns min %0.1f max %0.1f blocks %0d", low, high, count);
        end else begin
          $display("first node: no block left node 0");
        end
        first_send_done = 1'b1;
      end
    end

    // hand the member's pin times to the hop figures
    if (k > 0 && k < HEAD) begin : hop
      initial begin
        wait (hop_go);
        foreach (tx_header_at[key]) begin
          if (rx_header_at.exists(key) && rx_last_at.exists(key) && end_at.exists(key) && commit_at.exists(key)) begin
            add_hop(rx_header_at[key], rx_last_at[key], end_at[key], commit_at[key], tx_header_at[key]);
          end
        end
        hops_gathered++;
      end
    end

    // print every sum header that leaves, with +trace=2
    always @(posedge tx_clk) begin
      for (int port = 0; port < 2; port++) begin
        if (trace_level >= 2 && tx_valid[port] && tx_sop[port] && tx_data[port][1:0] == PTYPE_SUM
            && (trace_carrier < 0 || trace_carrier == tx_data[port][7:4])) begin
          $display("  %0.1f ns node %0d %s tx: carrier %0d ts %08h mask %02h final %0d", run_time() - 2.0 * tx_half(k),
                   k, (port == EAST) ? "east" : "west", tx_data[port][7:4], tx_data[port][55:24], tx_data[port][15:8],
                   tx_data[port][HDR_FINAL]);
        end
      end
    end

    // print the commands of both aligners, with +trace=3
    always @(posedge core_clk) begin
      if (trace_level >= 3 && dut.e_cmd_valid && dut.e_cmd_ready
          && (trace_carrier < 0 || trace_carrier == dut.e_cmd_carrier)) begin
        $display("  %0.1f ns node %0d aligner E: %s carrier %0d ts %08h mask %02h final %0d", run_time(), k,
                 kind_name(dut.e_cmd_kind), dut.e_cmd_carrier, dut.e_cmd_ts, dut.e_cmd_mask, dut.e_cmd_final);
      end
      if (trace_level >= 3 && dut.w_cmd_valid && dut.w_cmd_ready
          && (trace_carrier < 0 || trace_carrier == dut.w_cmd_carrier)) begin
        $display("  %0.1f ns node %0d aligner W: %s carrier %0d ts %08h mask %02h final %0d", run_time(), k,
                 kind_name(dut.w_cmd_kind), dut.w_cmd_carrier, dut.w_cmd_ts, dut.w_cmd_mask, dut.w_cmd_final);
      end
    end

    // print counter steps once the traffic runs
    logic [15:0] counted[16];

    always @(posedge core_clk) begin
      for (int index = 0; index < 16; index++) begin
        if (trace && traffic_go && dut.u_reg_file.counter[index] != counted[index]) begin
          $display("  %0.1f ns node %0d: cnt_%s %0d", run_time(), k, counter_name(index),
                   dut.u_reg_file.counter[index]);
        end
        counted[index] = dut.u_reg_file.counter[index];
      end
    end

    // print breaks and roles as they change
    logic [1:0] role_seen[2] = '{2'd0, 2'd0};
    logic break_seen[2] = '{1'b0, 1'b0};

    always @(posedge core_clk) begin
      if (traffic_go && (dut.break_e != break_seen[EAST] || dut.break_w != break_seen[WEST]
                         || dut.role_e != role_seen[EAST] || dut.role_w != role_seen[WEST])) begin
        if (trace || dut.break_e != break_seen[EAST] || dut.break_w != break_seen[WEST]) begin
          $display("  %0.1f ns node %0d: break east %0d west %0d, role east %s west %s", run_time(), k, dut.break_e,
                   dut.break_w, role_name(dut.role_e), role_name(dut.role_w));
        end
      end
      break_seen[EAST] = dut.break_e;
      break_seen[WEST] = dut.break_w;
      role_seen[EAST] = dut.role_e;
      role_seen[WEST] = dut.role_w;
    end
  end

  function automatic string kind_name(input logic [1:0] kind);
    case (kind)
      2'd0: return "COMBINE";
      2'd1: return "LOCAL";
      2'd2: return "PASS";
      default: return "MERGE";
    endcase
  endfunction

  function automatic string role_name(input logic [1:0] role);
    case (role)
      ROLE_OFF: return "off";
      ROLE_FIRST: return "first";
      ROLE_MEMBER: return "member";
      default: return "head";
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // carry each word to the receive pins one crossing later
  for (genvar s = 0; s < FIBRES; s++) begin : fibre
    typedef struct {
      realtime at;
      bit valid;
      bit sop;
      bit eop;
      logic [255:0] data;
    } word_t;

    logic recv_clk = 1'b0;
    logic [255:0] data = '0;
    logic valid = 1'b0;
    logic sop = 1'b0;
    logic eop = 1'b0;
    wire send_clk;
    wire [255:0] send_data;
    wire send_valid;
    wire send_sop;
    wire send_eop;
    word_t words[$];
    bit in_packet = 1'b0;
    real delay;

    if (s == 15 || s == 16) begin : source
      assign send_clk = partner[(s == 16) ? 0 : 1].clock;
      assign send_data = partner[(s == 16) ? 0 : 1].out_data;
      assign send_valid = partner[(s == 16) ? 0 : 1].out_valid;
      assign send_sop = partner[(s == 16) ? 0 : 1].out_sop;
      assign send_eop = partner[(s == 16) ? 0 : 1].out_eop;
    end else begin : source
      localparam int SENDER = (s == 14) ? HEAD : (s == 17) ? 0 : (s % 2 == 0) ? s / 2 : s / 2 + 1;
      localparam int PORT = (s == 14) ? EAST : (s == 17) ? WEST : s % 2;
      assign send_clk = station[SENDER].tx_clk;
      assign send_data = station[SENDER].tx_data[PORT];
      assign send_valid = station[SENDER].tx_valid[PORT];
      assign send_sop = station[SENDER].tx_sop[PORT];
      assign send_eop = station[SENDER].tx_eop[PORT];
    end

    initial begin
      delay = fibre_delay(s);
      if (delay < 0.5) begin
        $display("RING ERROR: fibre %0d has %0.2f ns left after the ring cycles, raise the latency", s, delay);
        $finish;
      end
      #(fibre_phase(s));
      forever #(tx_half(fibre_sender(s))) recv_clk = ~recv_clk;
    end

    // take the word at the sender's edge, changing the cut state only between packets
    always @(posedge send_clk) begin
      word_t word;
      if (!in_packet && cut_active[s] != cut_request[s]
          && (cut_active[s] || !cut_on_sum[s] || (send_valid && send_sop && send_data[1:0] == PTYPE_SUM))) begin
        cut_active[s] = cut_request[s];
        if (cut_active[s]) $display("  %0.1f ns fibre %0d of link %0d cut", run_time(), s, (s >= 16) ? 7 : s / 2);
        else $display("  %0.1f ns fibre %0d of link %0d repaired", run_time(), s, (s >= 16) ? 7 : s / 2);
      end
      if (send_valid) in_packet = send_sop ? !send_eop : (in_packet && !send_eop);
      if (trace_level >= 4 && trace_fibre == s && send_valid && send_sop) begin
        $display("  %0.1f ns fibre %0d: ptype %0d rfail %0d carrier %0d ts %08h mask %02h cut %0d", run_time(), s,
                 send_data[1:0], send_data[HDR_RFAIL], send_data[7:4], send_data[55:24], send_data[15:8],
                 cut_active[s]);
      end
      word.at = $realtime;
      word.valid = send_valid && !cut_active[s];
      word.sop = send_sop;
      word.eop = send_eop;
      word.data = send_data;
      words.push_back(word);
    end

    always @(posedge recv_clk) begin
      automatic bit found = 1'b0;
      automatic word_t word;
      while (words.size() > 0 && words[0].at <= $realtime - delay + 0.25) begin
        word = words.pop_front();
        found = 1'b1;
      end
      valid <= found && word.valid;
      if (found && word.valid) begin
        sop <= word.sop;
        eop <= word.eop;
        data <= word.data;
      end
    end
  end

  // ----------------------------------------------------------------------
  // fronthaul partner, path 0 from the head to node 0 and path 1 back
  typedef struct {
    realtime at;
    int path;
    logic [7:0] mask;
    bit sum_ok;
  } final_t;

  final_t first_final[logic [35:0]];
  int repeats[logic [35:0]];
  int repeats_differing = 0;
  int finals_seen = 0;
  int wrong_sums = 0;

  // compare a final with the DFE data of the nodes in its mask
  function automatic bit final_sum_ok(input logic [255:0] words[33], output string detail);
    logic [3:0] carrier;
    logic [31:0] ts;
    logic [7:0] mask;
    logic [31:0] seeds[NODES];
    carrier = words[0][7:4];
    ts = words[0][55:24];
    mask = words[0][15:8];
    for (int node = 0; node < NODES; node++) seeds[node] = block_seed(node, carrier, ts);
    for (int index = 0; index < 256; index++) begin
      int sum_i;
      int sum_q;
      logic [31:0] seen;
      sum_i = 0;
      sum_q = 0;
      for (int node = 0; node < NODES; node++) begin
        if (mask[node]) begin
          logic [31:0] sample;
          sample = dfe_sample(seeds[node], index);
          sum_i += scaled(sample[15:0]);
          sum_q += scaled(sample[31:16]);
        end
      end
      if (sum_i > 32767) sum_i = 32767;
      if (sum_i < -32768) sum_i = -32768;
      if (sum_q > 32767) sum_q = 32767;
      if (sum_q < -32768) sum_q = -32768;
      seen = words[1 + index / 8][32 * (index % 8) +: 32];
      if ($signed(seen[15:0]) != sum_i || $signed(seen[31:16]) != sum_q) begin
        detail = $sformatf("sample %0d: expected I %0d Q %0d, seen I %0d Q %0d", index, sum_i, sum_q,
                           $signed(seen[15:0]), $signed(seen[31:16]));
        return 1'b0;
      end
    end
    detail = "";
    return 1'b1;
  endfunction

  function automatic string path_name(input int path);
    if (path == 0) return "head";
    return "node 0 side";
  endfunction

  task automatic take_final(input int path, input logic [255:0] words[33]);
    logic [35:0] key;
    bit sum_ok;
    string detail;
    key = {words[0][7:4], words[0][55:24]};
    sum_ok = final_sum_ok(words, detail);
    finals_seen++;
    if (!sum_ok) begin
      wrong_sums++;
      fail($sformatf("final carrier %0d ts %08h mask %02h has a wrong sum, %s", words[0][7:4], words[0][55:24],
                     words[0][15:8], detail));
    end
    if (first_final.exists(key)) begin
      repeats[key] = repeats.exists(key) ? repeats[key] + 1 : 1;
      if (first_final[key].mask != words[0][15:8] || !sum_ok) begin
        repeats_differing++;
        fail($sformatf("final carrier %0d ts %08h again with mask %02h, the first had %02h", words[0][7:4],
                       words[0][55:24], words[0][15:8], first_final[key].mask));
      end
      if (trace) begin
        $display("  %0.1f ns partner: final carrier %0d ts %08h mask %02h again from the %s", run_time(),
                 words[0][7:4], words[0][55:24], words[0][15:8], path_name(path));
      end
    end else begin
      first_final[key] = '{$realtime, path, words[0][15:8], sum_ok};
      if (trace) begin
        $display("  %0.1f ns partner: final carrier %0d ts %08h mask %02h from the %s", run_time(), words[0][7:4],
                 words[0][55:24], words[0][15:8], path_name(path));
      end
    end
  endtask

  for (genvar p = 0; p < 2; p++) begin : partner
    wire clock = fibre[(p == 0) ? 14 : 17].recv_clk;
    wire [255:0] in_data = fibre[(p == 0) ? 14 : 17].data;
    wire in_valid = fibre[(p == 0) ? 14 : 17].valid;
    wire in_sop = fibre[(p == 0) ? 14 : 17].sop;
    wire in_eop = fibre[(p == 0) ? 14 : 17].eop;
    logic [255:0] out_data = '0;
    logic out_valid = 1'b0;
    logic out_sop = 1'b0;
    logic out_eop = 1'b0;
    logic [257:0] queue[$];
    logic [255:0] final_words[33];
    int final_count = 0;
    int mode = 0;
    int quiet = 0;
    realtime last_header = 0.0;

    // pass sums and idle packets on, take finals off
    always @(posedge clock) begin
      if (in_valid && in_sop) begin
        mode = 0;
        if (header_ok(in_data)) begin
          last_header = $realtime;
          if (in_data[1:0] == PTYPE_SUM && in_data[HDR_FINAL]) begin
            mode = 2;
            final_words[0] = in_data;
            final_count = 1;
          end else begin
            mode = in_eop ? 0 : 1;
            queue.push_back({1'b1, in_eop, in_data});
          end
        end
      end else if (in_valid && mode == 1) begin
        queue.push_back({1'b0, in_eop, in_data});
        if (in_eop) mode = 0;
      end else if (in_valid && mode == 2) begin
        if (final_count < 33) final_words[final_count] = in_data;
        final_count++;
        if (in_eop) begin
          if (final_count == 33) take_final(p, final_words);
          else fail($sformatf("partner: final of %0d words", final_count));
          mode = 0;
        end
      end

      // run the watchdog of this receive side
      partner_down[p] = $realtime - last_header > watchdog * CORE_NS;

      // send a queued word, or an idle packet after IDLE_INTERVAL quiet cycles
      if (queue.size() > 0) begin
        logic [257:0] entry;
        logic [63:0] low;
        entry = queue.pop_front();
        low = entry[63:0];
        if (entry[257]) begin
          low[HDR_RFAIL] = partner_down[1 - p];
          low[HDR_CHECK_LSB +: 8] = header_check(low);
        end
        out_valid <= 1'b1;
        out_sop <= entry[257];
        out_eop <= entry[256];
        out_data <= {entry[255:64], low};
        quiet = 0;
      end else if (quiet >= idle_interval) begin
        out_valid <= 1'b1;
        out_sop <= 1'b1;
        out_eop <= 1'b1;
        out_data <= make_header(PTYPE_IDLE, 1'b0, partner_down[1 - p], 4'd0, 8'd0, 6'd0, 32'd0);
        quiet = 0;
      end else begin
        out_valid <= 1'b0;
        quiet++;
      end
    end
  end

  // ----------------------------------------------------------------------
  // register ring master
  typedef logic [7:0] frame_t[7];

  logic [8:0] reg_stream[$];
  logic [7:0] frame_in[7];
  int frame_count = 0;
  frame_t frames_back[$];

  always @(posedge reg_clk) begin
    reg_in_valid <= 1'b0;
    if (reg_stream.size() > 0) begin
      logic [8:0] item;
      item = reg_stream.pop_front();
      reg_in_valid <= item[8];
      reg_in_data <= item[7:0];
    end
    if (station[HEAD].reg_out_valid && reg_rst_n) begin
      frame_in[frame_count] = station[HEAD].reg_out_data;
      frame_count++;
      if (frame_count == 7) begin
        frames_back.push_back(frame_in);
        frame_count = 0;
      end
    end else begin
      frame_count = 0;
    end
  end

  task automatic reg_access(input int node, input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    logic [7:0] bytes[7];
    frame_t reply;
    bit answered;
    @(negedge reg_clk);
    frames_back.delete();
    bytes = '{node[7:0], write ? 8'h01 : 8'h02, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    foreach (bytes[b]) reg_stream.push_back({1'b1, bytes[b]});
    answered = 1'b0;
    for (int wait_cycle = 0; wait_cycle < REG_TIMEOUT; wait_cycle++) begin
      @(negedge reg_clk);
      if (frames_back.size() > 0) begin
        answered = 1'b1;
        break;
      end
    end
    value = 32'd0;
    if (!answered) begin
      fail($sformatf("register ring: node %0d did not answer the access to %02h", node, address));
      return;
    end
    reply = frames_back[0];
    frames_back.delete(0);
    value = {reply[6], reply[5], reply[4], reply[3]};
    if (reply[0] != 8'h00 || reply[1] != (write ? 8'h81 : 8'h82) || reply[2] != address
        || (write && value != data)) begin
      fail($sformatf("register ring: node %0d answered %02h %02h %02h %08h to the access to %02h", node, reply[0],
                     reply[1], reply[2], value, address));
    end
  endtask

  task automatic reg_write(input int node, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    reg_access(node, 1'b1, address, data, value);
  endtask

  // ----------------------------------------------------------------------
  // program the ring
  function automatic logic [31:0] ring_value(input int node, input bit enabled);
    logic [1:0] role;
    role = (node == 0) ? CFG_FIRST : (node == HEAD) ? CFG_HEAD : CFG_MEMBER;
    return {7'd0, enabled, 4'd0, role, role, 3'd0, 1'b0, 1'b0, 3'(HEAD), 1'b0, 3'(NODES - 1), 1'b0, 3'(node)};
  endfunction

  // The window uses the largest crossing of the ring and the hop set by +window_hop.
  function automatic int replay_window(input int node);
    real latency;
    real span;
    latency = 0.0;
    for (int link = 0; link < NODES; link++) begin
      for (int direction = 0; direction < 2; direction++) begin
        if (crossing(link, direction) > latency) latency = crossing(link, direction);
      end
    end
    span = 69.1 + node * (window_hop + latency) + 84.5 + 2.0 * latency + 141.2 + 3.8 + 20.0;
    return int'($floor(span / CORE_NS));
  endfunction

  task automatic program_ring();
    logic [31:0] value;

    // program each node with enable at 0
    $display("%0.1f ns: programming %0d nodes over the register ring", $realtime, NODES);
    for (int node = 0; node < NODES; node++) begin
      reg_write(node, 8'h01, ring_value(node, 1'b0));
      reg_write(node, 8'h02, 32'(shift));
      reg_write(node, 8'h03, 32'(watchdog));
      reg_write(node, 8'h04, 32'(idle_interval));
      if (node != HEAD) reg_write(node, 8'h05, 32'(replay_window(node)));
      reg_write(node, 8'h06, 32'(local_wait));
      reg_write(node, 8'h07, 32'(final_wait));
    end

    // release the ring ports and let the links come up
    @(negedge reg_clk);
    link_rst_n = 1'b1;
    #3000;
    for (int node = 0; node < NODES; node++) begin
      reg_access(node, 1'b0, 8'h08, 32'd0, value);
      if (value[1:0] != 2'b00) fail($sformatf("node %0d still has a break after the links came up (STATUS %03h)",
                                              node, value[11:0]));
    end

    // clear the counters, enable interrupts, then enable from the head back to node 0
    for (int node = 0; node < NODES; node++) begin
      for (int counter = 8'h10; counter <= 8'h1F; counter++) reg_write(node, 8'(counter), 32'd0);
      reg_write(node, 8'h0A, 32'hF);
    end
    for (int node = HEAD; node >= 0; node--) reg_write(node, 8'h01, ring_value(node, 1'b1));
    $display("%0.1f ns: ring enabled, REPLAY_WINDOW of nodes 0 to 6: %0d %0d %0d %0d %0d %0d %0d", $realtime,
             replay_window(0), replay_window(1), replay_window(2), replay_window(3), replay_window(4),
             replay_window(5), replay_window(6));
  endtask

  // ----------------------------------------------------------------------
  // cut and repair links
  task automatic cut_fibres(input int link, input string which, input bit cut);
    if (which != "w") cut_request[2 * link] = cut;
    if (which != "e") cut_request[2 * link + 1] = cut;
  endtask

  function automatic string fibre_text(input string which);
    if (which == "e") return "eastbound fibre";
    if (which == "w") return "westbound fibre";
    return "both fibres";
  endfunction

  int breaks_asked = 0;

  task automatic run_break(input int number);
    int link;
    string which;
    real cut_at;
    real repair_at;
    bit on_sum;
    if (!$value$plusargs($sformatf("cut%0d=%%d", number), link)) return;
    breaks_asked++;
    if (!$value$plusargs($sformatf("fibre%0d=%%s", number), which)) which = "b";
    cut_at = plus_real($sformatf("cut%0d_at", number), 4500.0);
    repair_at = plus_real($sformatf("repair%0d_at", number), -1.0);
    on_sum = plus_int($sformatf("cut%0d_on_sum", number), 0) != 0 && which != "w";
    #(traffic_start + cut_at - $realtime);
    $display("%0.1f ns: cut %s of link %0d asked", run_time(), fibre_text(which), link);

    // With +cutN_on_sum the eastbound fibre is cut just ahead of the next sum packet, the latest
    // cut that still loses it, and the westbound fibre follows at once.
    if (on_sum) begin
      cut_on_sum[2 * link] = 1'b1;
      cut_request[2 * link] = 1'b1;
      while (!cut_active[2 * link]) #1;
      cut_on_sum[2 * link] = 1'b0;
    end
    cut_fibres(link, which, 1'b1);
    $display("RING EVENT cut %0d %s %0.1f", link, which, run_time());
    if (repair_at > run_time()) begin
      #(traffic_start + repair_at - $realtime);
      $display("%0.1f ns: repair of link %0d asked", run_time(), link);
      $display("RING EVENT repair %0d %s %0.1f", link, which, repair_at);
      cut_fibres(link, which, 1'b0);
    end
  endtask

  for (genvar number = 1; number <= 4; number++) begin : breaker
    initial begin
      wait (traffic_go);
      run_break(number);
    end
  end

  // ----------------------------------------------------------------------
  // results
  function automatic string counter_name(input int index);
    case (index)
      0: return "ingress_drop";
      1: return "rx_hdr_err_e";
      2: return "rx_hdr_err_w";
      3: return "rx_err_e";
      4: return "rx_err_w";
      5: return "align_overflow_e";
      6: return "align_overflow_w";
      7: return "late_local";
      8: return "missing_local";
      9: return "drop";
      10: return "overlap";
      11: return "final_incomplete";
      12: return "break_e";
      13: return "break_w";
      14: return "replay";
      default: return "final_lost";
    endcase
  endfunction

  logic [15:0] counters[NODES][16];
  int node_late_starts[NODES];
  int node_longest_stall[NODES];

  for (genvar k = 0; k < NODES; k++) begin : collect
    always @(posedge station[k].core_clk) begin
      for (int index = 0; index < 16; index++) counters[k][index] = station[k].dut.u_reg_file.counter[index];
      node_late_starts[k] = station[k].late_starts;
      node_longest_stall[k] = station[k].longest_stall;
    end
  end

  // hand the first node's figures over at the end
  bit first_send_go = 1'b0;
  bit first_send_done = 1'b0;

  // gather the hop figures of members 1 to 6
  bit hop_go = 1'b0;
  int hops_gathered = 0;
  real hop_sum[5];
  real hop_min[5];
  real hop_max[5];
  int hop_count = 0;

  task automatic add_hop(input realtime rx_header, input realtime rx_last, input realtime packet_end,
                         input realtime commit, input realtime tx_header);
    real parts[5];
    parts = '{tx_header - rx_header, rx_last - rx_header, packet_end - rx_last, commit - packet_end,
              tx_header - commit};
    for (int part = 0; part < 5; part++) begin
      if (hop_count == 0 || parts[part] < hop_min[part]) hop_min[part] = parts[part];
      if (hop_count == 0 || parts[part] > hop_max[part]) hop_max[part] = parts[part];
      hop_sum[part] += parts[part];
    end
    hop_count++;
  endtask

  task automatic report_hop();
    string names[5];
    names = '{"header in to header out", "header in to last word in", "last word in to combiner end",
              "combiner end to commit", "commit to header out"};
    hop_go = 1'b1;
    wait (hops_gathered == HEAD - 1);
    if (hop_count == 0) begin
      $display("hop: no packet passed a member");
      return;
    end
    $display("hop: %0d packets through members 1 to 6, ns", hop_count);
    for (int part = 0; part < 5; part++) begin
      $display("  %-29s min %6.1f  mean %6.1f  max %6.1f", names[part], hop_min[part], hop_sum[part] / hop_count,
               hop_max[part]);
    end
    $display("FIGURE hop_ns %0.1f", hop_min[0]);
  endtask

  task automatic report_blocks();
    int complete[16];
    int incomplete[16];
    int missing[16];
    int repeated[16];
    int total[4];
    for (int carrier = 0; carrier < 16; carrier++) begin
      complete[carrier] = 0;
      incomplete[carrier] = 0;
      missing[carrier] = 0;
      repeated[carrier] = 0;
    end
    for (int period = 0; period < periods; period++) begin
      for (int carrier = 0; carrier < carriers; carrier++) begin
        logic [35:0] key;
        real start;
        key = {4'(carrier), TS_BASE + 32'(256 * period)};
        start = period * BLOCK_US * 1000.0 + carrier * block_spacing;
        if (!first_final.exists(key)) begin
          missing[carrier]++;
          $display("  missing: carrier %0d ts %08h, DFE start %0.1f ns", carrier, key[31:0], start);
        end else if (first_final[key].mask != 8'hFF) begin
          incomplete[carrier]++;
          $display("  incomplete: carrier %0d ts %08h, DFE start %0.1f ns, mask %02h at %0.1f ns from the %s", carrier,
                   key[31:0], start, first_final[key].mask, first_final[key].at - traffic_start,
                   path_name(first_final[key].path));
        end else begin
          complete[carrier]++;
        end
        if (repeats.exists(key)) repeated[carrier] += repeats[key];
      end
    end

    $display("blocks at the partner, by carrier");
    $display("  carrier  complete  incomplete  missing  repeated");
    total = '{0, 0, 0, 0};
    for (int carrier = 0; carrier < carriers; carrier++) begin
      $display("  %7d  %8d  %10d  %7d  %8d", carrier, complete[carrier], incomplete[carrier], missing[carrier],
               repeated[carrier]);
      total[0] += complete[carrier];
      total[1] += incomplete[carrier];
      total[2] += missing[carrier];
      total[3] += repeated[carrier];
    end
    $display("RING RESULT complete %0d incomplete %0d missing %0d repeated %0d wrong_sum %0d repeat_differs %0d",
             total[0], total[1], total[2], total[3], wrong_sums, repeats_differing);
    if (total[1] != 0 || total[2] != 0) fail($sformatf("%0d blocks incomplete and %0d missing", total[1], total[2]));
  endtask

  task automatic report_counters();
    for (int node = 0; node < NODES; node++) begin
      string line;
      line = "";
      for (int index = 0; index < 16; index++) begin
        if (counters[node][index] != 0) line = {line, $sformatf(" %s %0d", counter_name(index), counters[node][index])};
      end
      if (node_late_starts[node] != 0) line = {line, $sformatf(" (%0d DFE blocks started late)", node_late_starts[node])};
      if (node_longest_stall[node] != 0) begin
        line = {line, $sformatf(" (dfe_ready low for up to %0d cycles)", node_longest_stall[node])};
      end
      $display("  node %0d:%s", node, (line == "") ? " no counts" : line);
    end
  endtask

  // ----------------------------------------------------------------------
  // main sequence
  initial begin
    realtime end_at;
    carriers = plus_int("carriers", 10);
    periods = plus_int("periods", 4);
    window_hop = plus_real("window_hop", 110.0);
    block_spacing = plus_real("block_spacing", SLOT_NS);
    trace_level = plus_int("trace", 0);
    trace = trace_level != 0;
    trace_carrier = plus_int("trace_carrier", -1);
    trace_fibre = plus_int("trace_fibre", -1);
    for (int s = 0; s < FIBRES; s++) begin
      cut_request[s] = 1'b0;
      cut_active[s] = 1'b0;
      cut_on_sum[s] = 1'b0;
    end
    $display("ring of %0d nodes, %0d carriers, %0d periods, DFEs up to %0.1f ns apart, crossing %0.1f ns",
             NODES, carriers, periods, plus_real("spread", 100.0), plus_real("latency", 20.0));
    for (int link = 0; link < NODES; link++) begin
      if (crossing(link, EAST) != plus_real("latency", 20.0) || crossing(link, WEST) != plus_real("latency", 20.0)) begin
        $display("  link %0d: eastbound %0.1f ns, westbound %0.1f ns", link, crossing(link, EAST),
                 crossing(link, WEST));
      end
    end

    // release the register ring and the cores, the ring ports after programming
    #40;
    reg_rst_n = 1'b1;
    #10;
    core_rst_n = 1'b1;
    #200;
    program_ring();

    // start the traffic and the breaks
    traffic_start = $realtime + 1000.0;
    traffic_go = 1'b1;
    $display("%0.1f ns: traffic starts at %0.1f ns, and the times below count from there", $realtime,
             traffic_start);
    end_at = traffic_start + periods * BLOCK_US * 1000.0 + final_wait * CORE_NS + 3000.0;
    #(end_at - $realtime);

    report_blocks();
    $display("counters");
    report_counters();
    if (breaks_asked == 0) begin
      first_send_go = 1'b1;
      wait (first_send_done);
      report_hop();
    end
    if (errors == 0) $display("RING PASS");
    else $display("RING FAIL: %0d errors", errors);
    $finish;
  end

endmodule

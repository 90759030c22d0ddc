// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  localparam int LANES = 4;

  logic core_clk = 1'b0;
  logic east_rx_clk = 1'b0;
  logic west_rx_clk = 1'b0;
  logic ring_tx_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = $test$plusargs("no_reset");
  logic east_rx_rst_n = $test$plusargs("no_reset");
  logic west_rx_rst_n = $test$plusargs("no_reset");
  logic ring_tx_rst_n = $test$plusargs("no_reset");
  logic reg_rst_n = $test$plusargs("no_reset");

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
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  bingol_urc dut (.*);

  // clocks
  always #0.4705 core_clk = ~core_clk;
  always #1.28 east_rx_clk = ~east_rx_clk;
  always #1.2805 west_rx_clk = ~west_rx_clk;
  always #1.2795 ring_tx_clk = ~ring_tx_clk;
  always #5.0 reg_clk = ~reg_clk;

  logic checking = 1'b0;
  int errors = 0;
  int east_sums = 0;
  int west_sums = 0;
  int west_idles = 0;

  // control outputs must be known once reset has acted
  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(dfe_ready)) begin
        errors++;
        $display("XCHECK: dfe_ready unknown at %0t", $time);
      end
      if ($isunknown(scan_out)) begin
        errors++;
        $display("XCHECK: scan_out unknown at %0t", $time);
      end
    end
  end

  always @(negedge ring_tx_clk) begin
    if (checking) begin
      if ($isunknown({east_tx_valid, east_tx_sop, east_tx_eop, west_tx_valid, west_tx_sop, west_tx_eop})) begin
        errors++;
        $display("XCHECK: tx control unknown at %0t: east %b%b%b west %b%b%b", $time,
          east_tx_valid, east_tx_sop, east_tx_eop, west_tx_valid, west_tx_sop, west_tx_eop);
      end
      if (east_tx_valid && east_tx_sop && $isunknown(east_tx_data[63:0])) begin
        errors++;
        $display("XCHECK: east header unknown at %0t", $time);
      end
      if (west_tx_valid && west_tx_sop && $isunknown(west_tx_data[63:0])) begin
        errors++;
        $display("XCHECK: west header unknown at %0t", $time);
      end
      if (east_tx_valid && east_tx_sop && east_tx_data[1:0] == 2'd1) begin
        east_sums++;
      end
      if (west_tx_valid && west_tx_sop && west_tx_data[1:0] == 2'd1) begin
        west_sums++;
        $display("XCHECK: sum packet on the reverse (west) link at %0t", $time);
      end
      if (west_tx_valid && west_tx_sop && west_tx_data[1:0] == 2'd0) begin
        west_idles++;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking && $isunknown({reg_out_valid, reg_irq})) begin
      errors++;
      $display("XCHECK: register ring output unknown at %0t: valid %b irq %b", $time, reg_out_valid, reg_irq);
    end
  end

  // send one register-ring write frame
  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [7:0] frame [0:6];
    frame[0] = 8'h00;
    frame[1] = 8'h01;
    frame[2] = address;
    frame[3] = value[7:0];
    frame[4] = value[15:8];
    frame[5] = value[23:16];
    frame[6] = value[31:24];
    for (int i = 0; i < 7; i++) begin
      @(negedge reg_clk);
      reg_in_valid = 1'b1;
      reg_in_data = frame[i];
    end
    @(negedge reg_clk);
    reg_in_valid = 1'b0;
    reg_in_data = 8'h00;
    repeat (40) @(negedge reg_clk);
  endtask

  // send one DFE block of a carrier
  task automatic send_block(input logic [3:0] carrier, input logic [31:0] ts);
    int beat;
    beat = 0;
    while (beat < 64) begin
      @(negedge core_clk);
      dfe_valid = 1'b1;
      dfe_sob = (beat == 0);
      dfe_carrier = carrier;
      dfe_ts = ts;
      for (int lane = 0; lane < LANES; lane++) begin
        dfe_data[32*lane +: 32] = {16'(beat + lane), 16'(carrier * 64 + beat)};
      end
      @(posedge core_clk);
      if (dfe_ready) begin
        beat++;
      end
    end
    @(negedge core_clk);
    dfe_valid = 1'b0;
    dfe_sob = 1'b0;
  endtask

  initial begin
    $display("XCHECK: resets asserted");
    repeat (20) @(posedge reg_clk);

    // skip the reset to see the check fail on a design that never left power-up
    if ($test$plusargs("no_reset")) begin
      $display("XCHECK: running without a reset");
      checking = 1'b1;
      repeat (200) @(posedge core_clk);
      if (errors == 0) begin
        $display("XCHECK PASS");
      end else begin
        $display("XCHECK FAIL: %0d errors", errors);
      end
      $finish;
    end

    core_rst_n = 1'b1;
    east_rx_rst_n = 1'b1;
    west_rx_rst_n = 1'b1;
    ring_tx_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("XCHECK: resets released at %0t", $time);
    repeat (8) @(posedge reg_clk);
    checking = 1'b1;

    // first node of a two-node ring, eastbound working, with no break in the run
    write_register(8'h03, 32'h000F_FFFF);
    write_register(8'h01, 32'h0104_0110);
    $display("XCHECK: ring register written at %0t", $time);
    send_block(4'd0, 32'd100);
    send_block(4'd1, 32'd100);
    repeat (3000) @(posedge core_clk);

    $display("XCHECK: east sums %0d, west sums %0d, west idles %0d", east_sums, west_sums, west_idles);
    if (east_sums < 2) begin
      errors++;
      $display("XCHECK: expected two sum packets on the working (east) link");
    end
    if (west_sums != 0 || west_idles == 0) begin
      errors++;
      $display("XCHECK: the reverse (west) link must carry idle packets only");
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule

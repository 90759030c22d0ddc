// Scan shift testbench

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 12;
  localparam int MAX_CYCLES = 1 << 16;

  logic shift_clk = 1'b0;
  logic core_clk;
  logic east_rx_clk;
  logic west_rx_clk;
  logic ring_tx_clk;
  logic reg_clk;
  logic core_rst_n = 1'b0;
  logic east_rx_rst_n = 1'b0;
  logic west_rx_rst_n = 1'b0;
  logic ring_tx_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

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
  logic east_tx_ready = 1'b0;
  logic [255:0] west_tx_data;
  logic west_tx_valid;
  logic west_tx_sop;
  logic west_tx_eop;
  logic west_tx_ready = 1'b0;
  logic [127:0] dfe_data = '0;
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
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bingol_urc dut (.*);

  // Drive every clock pin from one 10 ns shift clock, because each chain
  // stays in its own domain.
  assign core_clk = shift_clk;
  assign east_rx_clk = shift_clk;
  assign west_rx_clk = shift_clk;
  assign ring_tx_clk = shift_clk;
  assign reg_clk = shift_clk;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string stimulus_file;
  string response_file;
  int cycles;
  int response;

  // shift, one scan_in word per cycle, and record scan_out
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "scan_flush_tb: no +stimulus file");
    end
    if (!$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "scan_flush_tb: no +response file");
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_flush_tb: +cycles missing or above %0d", MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");

    // Resets stay asserted, because scan_en selects SI in every flop and
    // opens every regional clock gate whatever the reset state.
    scan_in = stimulus[0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      #5 shift_clk = 1'b1;
      #5 shift_clk = 1'b0;
      $fwrite(response, "%b\n", scan_out);
      if (cycle < cycles) begin
        scan_in = stimulus[cycle];
      end
      if (cycle % 1000 == 0 || cycle == cycles) begin
        $display("scan_flush_tb: %0d of %0d shifts", cycle, cycles);
        $fflush;
      end
    end
    $fclose(response);
    $finish;
  end

endmodule

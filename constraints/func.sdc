# Bingol-URC functional mode

# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name east_rx_clk -period 2560 [get_ports east_rx_clk]
create_clock -name west_rx_clk -period 2560 [get_ports west_rx_clk]
create_clock -name ring_tx_clk -period 2560 [get_ports ring_tx_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -setup 76.8 [get_clocks {east_rx_clk west_rx_clk ring_tx_clk}]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en at 0, because this mode never shifts. Left free, it times
# paths from the port into every scan enable and across clock domains that
# never occur. The flow repairs shift hold in a pass of its own.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# east ring port
set east_rx [at_mean_arrival east_rx_clk]
set east_rx_inputs [get_ports {east_rx_data[*] east_rx_valid east_rx_sop east_rx_eop east_rx_error}]
set_input_delay {*}$east_rx -max 1150 $east_rx_inputs
set_input_delay {*}$east_rx -min 0 $east_rx_inputs

set ring_tx [at_mean_arrival ring_tx_clk]
set east_tx_outputs [get_ports {east_tx_data[*] east_tx_valid east_tx_sop east_tx_eop}]
set_input_delay {*}$ring_tx -max 1150 [get_ports east_tx_ready]
set_input_delay {*}$ring_tx -min 0 [get_ports east_tx_ready]
set_output_delay {*}$ring_tx -max 1150 $east_tx_outputs
set_output_delay {*}$ring_tx -min 0 $east_tx_outputs

# west ring port
set west_rx [at_mean_arrival west_rx_clk]
set west_rx_inputs [get_ports {west_rx_data[*] west_rx_valid west_rx_sop west_rx_eop west_rx_error}]
set_input_delay {*}$west_rx -max 1150 $west_rx_inputs
set_input_delay {*}$west_rx -min 0 $west_rx_inputs

set west_tx_outputs [get_ports {west_tx_data[*] west_tx_valid west_tx_sop west_tx_eop}]
set_input_delay {*}$ring_tx -max 1150 [get_ports west_tx_ready]
set_input_delay {*}$ring_tx -min 0 [get_ports west_tx_ready]
set_output_delay {*}$ring_tx -max 1150 $west_tx_outputs
set_output_delay {*}$ring_tx -min 0 $west_tx_outputs

# DFE
set core [at_mean_arrival core_clk]
set dfe_inputs [get_ports {dfe_data[*] dfe_carrier[*] dfe_sob dfe_ts[*] dfe_valid}]
set_input_delay {*}$core -max 612 $dfe_inputs
set_input_delay {*}$core -min 0 $dfe_inputs
set_output_delay {*}$core -max 612 [get_ports dfe_ready]
set_output_delay {*}$core -min 0 [get_ports dfe_ready]

# register ring
set reg [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_in_data[*] reg_in_valid}]
set reg_outputs [get_ports {reg_out_data[*] reg_out_valid reg_irq}]
set_input_delay {*}$reg -max 5000 $reg_inputs
set_input_delay {*}$reg -min 0 $reg_inputs
set_output_delay {*}$reg -max 5000 $reg_outputs
set_output_delay {*}$reg -min 0 $reg_outputs

# scan, 30% of the clock of each chain
set_input_delay {*}$core -max 282.3 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set chain_clocks [list $core $core $core $core $core $core $core $core $east_rx $west_rx $ring_tx $reg]
set chain_delays {282.3 282.3 282.3 282.3 282.3 282.3 282.3 282.3 768 768 768 3000}
for {set chain 0} {$chain < 12} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set delay [lindex $chain_delays $chain]
  set_input_delay {*}$clock -max $delay [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max $delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# resets, 30% of their own clock
foreach {port clock delay} [list core_rst_n $core 282.3 east_rx_rst_n $east_rx 768 west_rx_rst_n $west_rx 768 ring_tx_rst_n $ring_tx 768 reg_rst_n $reg 3000] {
  set_input_delay {*}$clock -max $delay [get_ports $port]
  set_input_delay {*}$clock -min 0 [get_ports $port]
}

# Every reset is asserted asynchronously and released through its own
# reset_sync, so only the delay to the synchroniser is bounded (one period of
# the own clock) and removal is not checked.
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 2560 -ignore_clock_latency -from [get_ports {east_rx_rst_n west_rx_rst_n ring_tx_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n east_rx_rst_n west_rx_rst_n ring_tx_rst_n reg_rst_n}]

# crossings
# Every crossing goes through a Gray-pointer FIFO, a two-flop synchroniser or
# a handshake with held data. Each is bounded by one core period, the faster
# clock of every pair, so that no more than one Gray bit or one handshake
# level is in flight at a capture edge. Hold is not checked across them.
foreach ring_clock {east_rx_clk west_rx_clk ring_tx_clk reg_clk} {
  set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $ring_clock]
  set_max_delay 941 -ignore_clock_latency -from [get_clocks $ring_clock] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $ring_clock]
  set_false_path -hold -from [get_clocks $ring_clock] -to [get_clocks core_clk]
}

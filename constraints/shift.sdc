# Bingol-URC scan shift mode

# clocks, every clock pin at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name east_rx_clk -period 10000 [get_ports east_rx_clk]
create_clock -name west_rx_clk -period 10000 [get_ports west_rx_clk]
create_clock -name ring_tx_clk -period 10000 [get_ports ring_tx_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the scan enable of every scan flop at 1, because this mode only
# shifts. The clock gates' SE pins stay free: OpenSTA passes no clock edge
# through a gate whose SE is constant 1, which would leave every flop behind
# the four regional gates unclocked.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "direction == input && name == SE"]
if {[llength $scan_enables] > 0} {
  set_case_analysis 1 $scan_enables
}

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

# port delays count from the mean clock arrival at the registers, 30% of
# the period for every port
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set east_rx [at_mean_arrival east_rx_clk]
set west_rx [at_mean_arrival west_rx_clk]
set ring_tx [at_mean_arrival ring_tx_clk]
set reg [at_mean_arrival reg_clk]

# ring ports
set east_rx_inputs [get_ports {east_rx_data[*] east_rx_valid east_rx_sop east_rx_eop east_rx_error east_rx_rst_n}]
set_input_delay {*}$east_rx -max 3000 $east_rx_inputs
set_input_delay {*}$east_rx -min 0 $east_rx_inputs
set west_rx_inputs [get_ports {west_rx_data[*] west_rx_valid west_rx_sop west_rx_eop west_rx_error west_rx_rst_n}]
set_input_delay {*}$west_rx -max 3000 $west_rx_inputs
set_input_delay {*}$west_rx -min 0 $west_rx_inputs
set tx_inputs [get_ports {east_tx_ready west_tx_ready ring_tx_rst_n}]
set tx_outputs [get_ports {east_tx_data[*] east_tx_valid east_tx_sop east_tx_eop west_tx_data[*] west_tx_valid west_tx_sop west_tx_eop}]
set_input_delay {*}$ring_tx -max 3000 $tx_inputs
set_input_delay {*}$ring_tx -min 0 $tx_inputs
set_output_delay {*}$ring_tx -max 3000 $tx_outputs
set_output_delay {*}$ring_tx -min 0 $tx_outputs

# DFE
set dfe_inputs [get_ports {dfe_data[*] dfe_carrier[*] dfe_sob dfe_ts[*] dfe_valid core_rst_n}]
set_input_delay {*}$core -max 3000 $dfe_inputs
set_input_delay {*}$core -min 0 $dfe_inputs
set_output_delay {*}$core -max 3000 [get_ports dfe_ready]
set_output_delay {*}$core -min 0 [get_ports dfe_ready]

# register ring
set reg_inputs [get_ports {reg_in_data[*] reg_in_valid reg_rst_n}]
set reg_outputs [get_ports {reg_out_data[*] reg_out_valid reg_irq}]
set_input_delay {*}$reg -max 3000 $reg_inputs
set_input_delay {*}$reg -min 0 $reg_inputs
set_output_delay {*}$reg -max 3000 $reg_outputs
set_output_delay {*}$reg -min 0 $reg_outputs

# scan chains (0 to 7 core_clk, then east_rx_clk, west_rx_clk, ring_tx_clk
# and reg_clk)
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set chain_clocks [list $core $core $core $core $core $core $core $core $east_rx $west_rx $ring_tx $reg]
for {set chain 0} {$chain < 12} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set_input_delay {*}$clock -max 3000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 3000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Every reset is asserted asynchronously and released through its own
# reset_sync, so only the delay to the synchroniser is bounded (one shift
# period) and removal is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n east_rx_rst_n west_rx_rst_n ring_tx_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n east_rx_rst_n west_rx_rst_n ring_tx_rst_n reg_rst_n}]

# crossings
# The shift clocks come from separate pins with trees of their own, so the
# crossings of the functional mode stay asynchronous here. Each is bounded
# by one shift period and hold is not checked across them.
foreach ring_clock {east_rx_clk west_rx_clk ring_tx_clk reg_clk} {
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $ring_clock]
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks $ring_clock] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $ring_clock]
  set_false_path -hold -from [get_clocks $ring_clock] -to [get_clocks core_clk]
}

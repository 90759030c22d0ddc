# Scan enable tree and shift hold

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 4_1_cts.odb 4_shift.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Allow the kit's hold cells, which the flow's list bars with the other
# fractional sizes. With plain buffers only, the functional pass after the
# tree left 10,957 hold misses at -7.6 ns.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*]

# Free scan_en, because OpenSTA passes no clock edge through a clock gate
# whose test enable is held at 1, which would leave the gated regions'
# chains untimed. The enable's own paths only switch between shift and
# capture, so they are left out of this pass.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Buffer the scan enable. Both modes hold it constant, so neither the port
# buffering nor any repair gave its 21,600 loads a tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set scan_en_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set scan_en_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set scan_en_x [expr {min(max($scan_en_x, [$core xMin] / double($dbu) + 2.0), [$core xMax] / double($dbu) - 2.0)}]
set scan_en_y [expr {min(max($scan_en_y, [$core yMin] / double($dbu) + 2.0), [$core yMax] / double($dbu) - 2.0)}]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net scan_en -location [list $scan_en_x $scan_en_y] \
  -buffer_name scan_en_input -net_name scan_en_buffered
# Repair with a slew margin, since the routed tree broke the 0.32 ns limit
# by up to 25% (0.40 ns at 1,008 pins at SS) after a repair without one.
# With 30% the closure pass still reached 0.325 ns at FF on nine SE pins of
# u_comb_w (a BUFx24 leaf of 72 loads), 1.45 times the repair's target.
set saved_margins [list $::env(SLEW_MARGIN) [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : ""}]]
set ::env(SLEW_MARGIN) 45
set ::env(CAP_MARGIN) 20
repair_design_helper
set ::env(SLEW_MARGIN) [lindex $saved_margins 0]
if {[lindex $saved_margins 1] == ""} {
  unset ::env(CAP_MARGIN)
} else {
  set ::env(CAP_MARGIN) [lindex $saved_margins 1]
}
estimate_parasitics -placement

# Repair hold in shift
report_tns
report_worst_slack -min
repair_timing_helper -hold
detailed_placement
check_placement -verbose
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/4_2_scan_repair.odb

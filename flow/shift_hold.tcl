# Hold repair in scan shift

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 4_1_cts.odb 4_shift.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Free scan_en, because OpenSTA passes no clock edge through a clock gate
# whose test enable is held at 1, which would leave the gated regions'
# chains untimed. The enable's own paths only switch between shift and
# capture, so they are left out of this pass.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

report_tns
report_worst_slack -min
repair_timing_helper -hold
detailed_placement
check_placement -verbose
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb

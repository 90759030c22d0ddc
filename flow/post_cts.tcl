# Timing repair after the clock tree

# Read the constraints again, so that port delays count from the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]
report_clock_latency -clock core_clk

# Repair setup and hold of the functional mode
repair_timing_helper
detailed_placement
check_placement -verbose

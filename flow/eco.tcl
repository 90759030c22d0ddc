# Post-route repair on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
if {$mode == "func"} {
  load_design 5_route.odb 5_route.sdc
  read_sdc $::env(PROJECT_SDC)
} else {
  load_design 5_4_eco_func.odb 4_shift.sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires and annotate both corners with them
proc annotate {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Print the figures that the repair works on
proc report_state {label} {
  puts "ECO $label"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}

annotate 5_4_eco_${mode}
report_state "before repair, $mode mode"

# Note every cell and its master, so that only new and resized cells move
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# Allow the kit's hold cells, as the scan pass does
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*]

if {$mode == "shift"} {
  # Shift mode holds only: its setup has nanoseconds to spare
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  repair_timing -hold -hold_margin 3 -verbose
} else {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  repair_timing -setup -setup_margin 3 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 3 -verbose
}

# Legalise the new and resized cells around the others
set locked {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] != "PLACED"} continue
  if {[dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend moved $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $moved] new or resized cells placed"

# Route again every net that touches a new or resized cell
set touched [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changed nets, and fill again
if {[llength $moved]} {
  detailed_route -or_seed $::env(OR_SEED) -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/5_4_eco_${mode}_drc.rpt
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The next session, and sign-off after the last, extract the result again.
orfs_write_db $::env(RESULTS_DIR)/[expr {$mode == "func" ? "5_4_eco_func.odb" : "5_4_eco.odb"}]

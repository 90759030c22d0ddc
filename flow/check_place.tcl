# Placement checks

# legal placement of every cell and macro
check_placement -verbose

# every supply pin on its net, new cells included
global_connect
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open
    }
  }
}
if {$open} {
  error "$open supply pins are not connected"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_place_$net.rpt]} {
    error "Supply net $net has unconnected parts, see $::env(REPORTS_DIR)/grid_place_$net.rpt"
  }
}

# no unconstrained endpoint, unclocked register or missing port delay
if {![check_setup -verbose]} {
  error "check_setup found unconstrained timing"
}

# placed timing, worst of both corners
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end

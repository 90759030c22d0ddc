# Supply connectivity after the power grid

set block [ord::get_db_block]

# every supply pin on its net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open
    }
  }
}
if {$open} {
  error "$open supply pins are not connected"
}

# Check the grid against fixed instances only, because tie cells from the
# floorplan stage are not placed on rows yet.
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt]} {
    error "Supply net $net has unconnected parts, see $::env(REPORTS_DIR)/grid_$net.rpt"
  }
}
puts "Supply check: every supply pin connected, VDD and VSS grids whole"

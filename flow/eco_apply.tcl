# Post-route ECO swaps on the routed database

# Apply the flavour swaps that flow/eco.tcl chose on extracted parasitics to
# the routed database as the router left it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# A flavour swap must keep the cell's outline, its pins and its metal
# obstructions, so that every routed wire stays valid and no net is routed
# again. The threshold-voltage implant layers differ.
proc shapes {master} {
  set result [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend result [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] ni {ROUTING CUT}} continue
    lappend result [list obstruction [[$box getTechLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $result]
}
proc check_footprint {old new} {
  if {[shapes $old] != [shapes $new]} {
    error "ECO swap from [$old getName] to [$new getName] changes the outline or a pin shape"
  }
}

set count 0
set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
while {[gets $file line] >= 0} {
  # Split on white space, not as a Tcl list, which would drop the
  # backslashes of escaped names such as u_comb_w.pkt_word\[10\]$_DFF_P_
  if {![regexp {^(\S+)\s+(\S+)$} $line -> name master_name]} {
    error "ECO swap line '$line' is not a cell and a master"
  }
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst == "NULL" || $master == "NULL"} {
    error "ECO swap $name to $master_name names no cell or master"
  }
  check_footprint [$inst getMaster] $master
  $inst swapMaster $master
  incr count
}
close $file
puts "ECO: $count swaps applied"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# Post-route ECO: route the nets of flow/eco_reroute.txt again

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set nets {}
set file [open [file join [file dirname $::env(DESIGN_CONFIG)] eco_reroute.txt]]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set name [lindex [split [string trim $line]] 0]
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "ECO reroute: no net $name in the routed database"
  }
  if {[$net getWire] == "NULL"} {
    error "ECO reroute: net $name has no wires to route again"
  }
  if {[llength [$net getGuides]] == 0} {
    error "ECO reroute: net $name has no global-route guides"
  }
  lappend nets $net
}
close $file

# The area of each net's pins, for the check after routing
set boxes {}
foreach net $nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  lappend boxes [list [$net getName] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  odb::dbWire_destroy [$net getWire]
  puts "ECO reroute: [$net getName] unrouted"
}
puts "ECO reroute: [llength $nets] nets to route again"

if {[llength $nets]} {
  # the detailed router's settings of the route stage; it keeps the wires of
  # every other net and routes the nets that have none
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt \
    -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1
  foreach item $boxes {
    lassign $item name x0 y0 x1 y1
    if {[[$block findNet $name] getWire] == "NULL"} {
      error "ECO reroute: $name was not routed"
    }
    # the check of the routing rules over the net's pins and 2 um round them
    set margin [expr {2 * $dbu}]
    set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    drt::check_drc -box $box -output_file $::env(REPORTS_DIR)/5_4_eco_route_check_$name.rpt -marker_name eco_$name
    set markers [[$block findMarkerCategory eco_$name] getMarkerCount]
    puts [format "ECO reroute: %s routed, %d markers in (%.3f %.3f) to (%.3f %.3f) um" $name $markers \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    if {$markers} {
      error "ECO reroute: $markers markers remain round $name"
    }
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_route.odb

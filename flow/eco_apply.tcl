# Post-route ECO swaps on the routed database

# Apply the flavour swaps that flow/eco.tcl chose on extracted parasitics to
# the routed database as the router left it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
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
  $inst swapMaster $master
  incr count
}
close $file
puts "ECO: $count swaps applied"

# Check the routing rules over the whole die. The swaps keep every
# footprint and pin shape, so only a net on a marker of this check is routed
# again. Release 1.1 needed this for an M4 end-of-line marker beside an
# off-track via stack pad of the supply grid, which the router's own last
# pass had not counted.
set check_report $::env(REPORTS_DIR)/5_4_eco_check.rpt
drt::check_drc -output_file $check_report -marker_name eco_check

# Collect the nets on the markers, by query of the marker sources
proc category_markers {category} {
  set markers [$category getMarkers]
  foreach sub [$category getMarkerCategories] {
    lappend markers {*}[category_markers $sub]
  }
  return $markers
}
set category [$block findMarkerCategory eco_check]
if {$category == "NULL"} {
  error "ECO check: the rule check wrote no marker category"
}
set markers [category_markers $category]
set names {}
foreach marker $markers {
  set box [$marker getBBox]
  set sources {}
  foreach source [$marker getSources] {
    if {[$source getObjectType] == "dbNetObj"} {
      set net [odb::dbNet_getNet $block [$source getId]]
      lappend sources [$net getName]
    }
  }
  puts [format "ECO check: marker %s on %s at (%.3f %.3f) to (%.3f %.3f) um, nets %s" \
    [[$marker getCategory] getName] [[$marker getTechLayer] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}] $sources]
  foreach name $sources {
    if {$name != "VDD" && $name != "VSS"} {
      lappend names $name
    }
  }
}
set names [lsort -unique $names]
puts "ECO check: [llength $markers] markers, [llength $names] signal nets to route again"
if {[llength $markers] && ![llength $names]} {
  error "ECO check: markers with no signal net on them"
}
set dbu [$block getDbUnitsPerMicron]

set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {[llength [$net getGuides]] == 0} {
    error "ECO reroute: net $name has no global-route guides"
  }
  lappend nets $net
}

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
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1
  foreach item $boxes {
    lassign $item name x0 y0 x1 y1
    if {[[$block findNet $name] getWire] == "NULL"} {
      error "ECO reroute: $name was not routed"
    }
    # the check of the routing rules over the net's pins and 2 um round them
    set margin [expr {2 * $dbu}]
    set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    set report $::env(REPORTS_DIR)/5_4_eco_check_$name.rpt
    drt::check_drc -box $box -output_file $report -marker_name eco_$name
    set markers [[$block findMarkerCategory eco_$name] getMarkerCount]
    # the markers on the net itself, from the report's source lines
    set own 0
    set file [open $report]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*srcs:} $line] && [lsearch -exact [lrange [split [string trim $line]] 1 end] net:$name] >= 0} {
        incr own
      }
    }
    close $file
    puts [format "ECO reroute: %s routed, %d markers on it and %d in all in (%.3f %.3f) to (%.3f %.3f) um" \
      $name $own $markers [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    if {$own} {
      error "ECO reroute: $own markers remain on $name"
    }
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

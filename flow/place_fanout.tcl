# Split the loads of high-fanout nets before the repair after global placement

# The slew that repair_design works to comes from Steiner estimates, which
# fall far short on nets with many loads. In the release run, the three nets
# that broke the 0.32 ns slew limit after routing drove 84, 85 and 91 loads.
# The worst, net22318 (a BUFx24 driving 91 loads over 29 x 18 um), was
# estimated at 140 ps after placement and reached 377 ps at FF once routed
# and extracted. It had 17 fF of wire against 48 to 81 fF of pin
# capacitance, so the slew at the far loads comes from the routed wire's
# resistance, which the estimate misses.
# No net of 48 loads or fewer broke the limit in that run or in the closure
# pass.
#
# Each signal net of more than 48 loads gets one level of buffers: its loads
# are cut in halves across the longer side of their box until each group has
# 32 or fewer, and each group is driven by a buffer at its centre, which
# repair_design then sizes. The resizer's own fanout repair
# (set_max_fanout 48) was tried first: it put repeaters of 47 and 48 loads in
# series (277 ps of slew each), and the placement had -249.9 ps of setup at
# SS against -95.0 ps in the release run. With the split, repair_design left
# -92.5 ps on the same global placement, as without it. Clock nets, and the
# scan enable, which both modes hold constant and whose tree is built after
# the clock tree, are left out.
set block [ord::get_db_block]
set split_limit 48
set group_limit 32
set split_buffer BUFx6f_ASAP7_75t_L

proc load_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [load_groups [lrange $sorted $half end] $limit]]
}

set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] != "SIGNAL" || [$net getName] == "scan_en"} continue
  set loads {}
  set clock_pin 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getMTerm] getName] == "CLK"} {
      set clock_pin 1
      break
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [$inst getLocation] x y
    }
    lappend loads [list $iterm $x $y]
  }
  if {$clock_pin || [llength $loads] <= $split_limit} continue
  lappend candidates [list $net $loads]
}

set dbu [$block getDbUnitsPerMicron]
set split_nets 0
set split_buffers 0
foreach candidate $candidates {
  lassign $candidate net loads
  set net_name [$net getName]
  set index 0
  foreach group [load_groups $loads $group_limit] {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      lassign $load iterm x y
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $group]
    insert_buffer -buffer_cell $split_buffer -load_pins $pins \
      -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
      -buffer_name split_${net_name}_$index -net_name split_${net_name}_$index
    incr index
    incr split_buffers
  }
  incr split_nets
}
puts "Placement repair: $split_nets nets of more than $split_limit loads split into groups of up to $group_limit by $split_buffers buffers"

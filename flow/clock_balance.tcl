# SRAM clocks and region balance

set block [ord::get_db_block]
set delay_buffer BUFx4f_ASAP7_75t_SL
set macro_buffer BUFx12f_ASAP7_75t_SL

# Find the net that a region's tree starts from
proc region_net {root} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $root]
  if {$bterm != "NULL"} {
    return [$bterm getNet]
  }
  set inst [$block findInst $root]
  if {[$inst findITerm GCLK] != "NULL"} {
    return [[$inst findITerm GCLK] getNet]
  }
  return [[$inst findITerm Y] getNet]
}

# Walk a tree and return its leaf buffers and its sink pins
proc walk_tree {net} {
  set leaves {}
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend sinks $iterm
        set leaf 1
      } elseif {[$inst findITerm Y] != "NULL" && [[$inst findITerm Y] getNet] != "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return [list $leaves $sinks]
}

# Clock each SRAM from a buffer at its pin, fed from the net above the
# nearest leaf of its region's tree, so that it sees as many stages as the
# flops. A leaf's own net reached it through up to 60 um of wire, 40 ps late.
set dbu [$block getDbUnitsPerMicron]
set sram_buffers {}
foreach macro $::trunk_macros {
  lassign $macro inst_name pin_name root
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf [lindex [walk_tree [region_net $root]] 0] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
  }
  set parent [[$best findITerm A] getNet]
  $iterm connect $parent
  lappend sram_buffers "$inst_name/$pin_name" [expr {$pin_x / double($dbu) - 2.0}] [expr {$pin_y / double($dbu)}]
  puts [format "SRAM %s clock from %s, above a leaf %.1f um away" $inst_name [$parent getName] \
    [expr {$best_distance / double($dbu)}]]
}
estimate_parasitics -placement
foreach {load x y} $sram_buffers {
  insert_buffer -buffer_cell $macro_buffer -load_pins $load -location [list $x $y] \
    -buffer_name clk_sram -net_name clk_sram_net
}
estimate_parasitics -placement

# Give the midrange of the late arrivals at a region's sinks, at its flops
# alone or at every sink
proc region_midrange {root {flops_only 0}} {
  set arrivals {}
  foreach iterm [lindex [walk_tree [region_net $root]] 1] {
    if {$flops_only && [[[$iterm getInst] getMaster] isBlock]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  return [list [expr {($low + $high) / 2.0}] $low $high]
}

# Feed each SRAM buffer from the tree level whose arrival puts the SRAM
# nearest the middle of its region's flops: above the nearest leaf with the
# buffer at the pin, or up to three levels higher with the buffer halfway
# between that level's driver and the pin. A buffer at the pin alone added
# up to 60 um of wire to the net above the nearest leaf, which delayed its
# other leaves by 18 ps and left the history SRAMs 40 ps after the ungated
# flops. A buffer next to a high driver left the far aligner SRAMs 20 ps
# after their flops, behind 100 um of wire.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
foreach {load x y} $sram_buffers {
  lassign [split $load /] inst_name pin_name
  set sram_pin [get_pins $load]
  set buffer [driver_of [[[$block findInst $inst_name] findITerm $pin_name] getNet]]
  set root [lindex [lsearch -index 0 -inline $::trunk_macros $inst_name] 2]
  lassign [region_midrange $root 1] middle low high
  set input [$buffer findITerm A]
  set pin_x [expr {round($x * $dbu)}]
  set pin_y [expr {round($y * $dbu)}]

  # candidate feeds: a net and a buffer location
  set net [$input getNet]
  set candidates [list [list $net $pin_x $pin_y]]
  for {set level 0} {$level < 3} {incr level} {
    set driver [driver_of $net]
    if {$driver == ""} break
    lassign [$driver getLocation] driver_x driver_y
    lappend candidates [list $net [expr {($driver_x + $pin_x) / 2}] [expr {($driver_y + $pin_y) / 2}]]
    if {[$driver findITerm A] == "NULL" || [$driver getName] == $root} break
    set net [[$driver findITerm A] getNet]
  }

  # time each, and keep the one nearest the middle that is not after the last flop
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net buffer_x buffer_y
    $buffer setLocation $buffer_x $buffer_y
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [get_property $sram_pin arrival_max_rise]
    set cost [expr {abs($arrival - $middle) + 2.0 * max(0.0, $arrival - $high)}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
    if {abs($arrival - $middle) < 8.0} break
  }
  if {$best != $candidate} {
    lassign $best net buffer_x buffer_y
    $buffer setLocation $buffer_x $buffer_y
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
  }
  puts [format "SRAM %s clock %.1f ps from %s, region flops %.1f to %.1f ps" \
    $inst_name [get_property $sram_pin arrival_max_rise] [$net getName] $low $high]
}

# Delay the early regions at their taps until their latest sinks meet the
# latest sinks of the slowest region, which leaves the core's insertion delay
# at that region's own and its skew at the widest region's spread. Matching
# midranges instead put the core 10 to 18 ps later for the same skew. Each
# buffer adds about 15 ps.
set regions {clk_tap_ungated u_cg_east.u_icg u_cg_west.u_icg u_cg_align.u_icg u_cg_replay.u_icg}
set target 0.0
foreach root $regions {
  lassign [region_midrange $root] middle low high
  puts [format "Region %-18s %6.1f to %6.1f ps" $root $low $high]
  set target [expr {max($target, $high)}]
}
foreach root $regions {
  set input [expr {$root == "clk_tap_ungated" ? "A" : "CLK"}]
  lassign [region_midrange $root] middle low high
  set count 0
  while {$target - $high > 10.0 && $count < 24} {
    set load "$root/$input"
    lassign [[$block findInst $root] getLocation] x y
    set x [expr {$x / double([$block getDbUnitsPerMicron]) - 3.0}]
    set y [expr {$y / double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell $delay_buffer -load_pins $load -location [list $x $y] \
      -buffer_name clk_balance -net_name clk_balance_net
    estimate_parasitics -placement
    incr count
    lassign [region_midrange $root] middle low high
  }
  puts [format "Region %-18s %2d delay buffers, %6.1f to %6.1f ps, target %6.1f ps" $root $count $low $high $target]
}

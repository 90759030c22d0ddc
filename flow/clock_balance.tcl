# SRAM clocks and region balance

set block [ord::get_db_block]
set delay_buffer BUFx4f_ASAP7_75t_SL
set macro_buffer BUFx12f_ASAP7_75t_SL
set leaf_buffer BUFx12f_ASAP7_75t_SL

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

# Give each flop that the tree builder left on a net above the leaves a leaf
# buffer of its own at its clock pin. In the second release run the builder
# hung u_history.u_hist2.rdata[90] on clknet_5_26__leaf_core_clk_ungated,
# a net that feeds six leaf buffers over 85 um, and the clock slew at that
# flop was 126.18 ps at TT against 60 ps. A west-side flop sat on such a net
# too. The buffer puts each at the level of the other flops of its tree.
# Every net that reaches a flop's clock pin is looked at, whatever its name:
# the tree builder's repair of long clock wires cuts a branch net behind a
# buffer named wire* onto a net named net*, and in rel23a (75a2300)
# spare_41_flop_ring_tx_clk hung from such a net, net33610, beside 15 leaf
# buffers, and saw 125.3 ps of clock slew at TT.
proc clock_pin_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] == "CLK"} {
      return 1
    }
  }
  return 0
}
set leaf_loads {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getSigType] != "CLOCK" && ![clock_pin_net $net]} continue
  set flops {}
  set children 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      if {![string match ICG* [$master getName]]} {
        lappend flops $iterm
      }
      continue
    }
    set out [[$iterm getInst] findITerm Y]
    if {$out != "NULL" && [$out getNet] != "NULL"} {
      incr children
    }
  }
  if {!$children} continue
  foreach iterm $flops {
    lappend leaf_loads $iterm [$net getName]
  }
}
foreach {iterm net_name} $leaf_loads {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $leaf_buffer -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
    -location [list [expr {$x / double($dbu) - 2.0}] [expr {$y / double($dbu)}]] \
    -buffer_name clk_leaf -net_name clk_leaf_net
  puts "Clock: [$inst getName] on $net_name, above the leaves, given a leaf buffer"
}
puts "Clock: [expr {[llength $leaf_loads] / 2}] flops on nets above the leaves given a leaf buffer"

# Split every leaf net whose flops spread wider than $::leaf_span um (half
# perimeter of their box) between its buffer and copies of it on the same
# input net, so that each flop stays at the same tree level. The tree
# builder's 40 um cluster diameter does not bound a leaf: in the layout of
# 4b8b120 the ring transmit clock's flops, laid in a row, came in leaves of
# 30 flops 80 to 96 um wide, and one of them (clknet_leaf_11_ring_tx_clk,
# 98.3 um) reached 62.2 ps of clock slew at TT against 60 ps. In rel22a
# (0f4e98b) a leaf within 70 um, clknet_leaf_16_u_cg_west.gclk (31 sinks over
# 27 x 22 um, 49 um), reached 64.7 ps at TT at its far sinks once routed,
# with 24.0 ps at its buffer's output, so the bound is 45 um. A net is cut
# at the median of its longer side until each part is within the bound; a
# part's buffer sits at the centre of its flops.
set ::leaf_span 45.0
proc sink_box {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  return [list [expr {$x1 - $x0 + $y1 - $y0}] [expr {$x1 - $x0 >= $y1 - $y0}] \
    [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
proc split_sinks {iterms} {
  lassign [sink_box $iterms] span wide
  if {$span <= $::leaf_span || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set keyed {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend keyed [list [expr {$wide ? $x : $y}] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach item [lrange $keyed 0 [expr {$half - 1}]] { lappend low [lindex $item 1] }
  foreach item [lrange $keyed $half end] { lappend high [lindex $item 1] }
  return [concat [split_sinks $low] [split_sinks $high]]
}
set split_nets 0
set split_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK" || ![string match clknet_* [$net getName]]} continue
  set driver ""
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    # flops, and the tree builder's dummy loads, whose output is open
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set out [$inst findITerm Y]
    set dummy [expr {$out != "NULL" && [$out getNet] == "NULL"}]
    if {!$dummy && (![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]])} {
      set leaf 0
      break
    }
    lappend sinks $iterm
  }
  if {!$leaf || $driver == "" || [llength $sinks] < 2} continue
  if {[$driver findITerm A] == "NULL"} continue
  set parts [split_sinks $sinks]
  if {[llength $parts] < 2} continue
  incr split_nets
  set before [lindex [sink_box $sinks] 0]
  set input_net [[$driver findITerm A] getNet]
  set master [$driver getMaster]
  set index 0
  foreach part $parts {
    lassign [sink_box $part] span wide cx cy
    if {$index == 0} {
      set buffer $driver
    } else {
      # clkbuf_leaf_11_ring_tx_clk gives clkbuf_leaf_11p1_ring_tx_clk, which
      # the ECO stage's leaf buffer patterns take as a leaf of ring_tx_clk
      set name [$driver getName]
      if {![regsub {^(clkbuf_leaf_[0-9]+)_} $name "\\1p${index}_" name]} {
        append name _part$index
      }
      set buffer [odb::dbInst_create $block $master $name]
      set part_net [odb::dbNet_create $block "clknet_[string range $name 7 end]"]
      $part_net setSigType CLOCK
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $part_net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $part_net
      }
      incr split_buffers
    }
    $buffer setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts [format "Clock: leaf %s, %d flops over %.1f um, split in %d" [$net getName] [llength $sinks] $before [llength $parts]]
}
global_connect
puts "Clock: $split_nets leaf nets wider than $::leaf_span um split, $split_buffers leaf buffers added"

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
#
# The regions are matched on their routed latency as predicted from the
# estimate. Routing shortens the wires of a region's tree below its tap, but
# not the trunk and the delay buffers above it: balanced on the estimate
# alone, the closure pass came out with the latest sinks earlier by these
# shares of the tree's delay below the tap (routed and extracted at SS
# against the estimate here), which left the history and replay region,
# behind 13 delay buffers and with the least shrink, 17 ps after the ungated
# one (366.9 against 349.6 ps).
set ::routed_shrink {
  clk_tap_ungated   0.076
  u_cg_east.u_icg   0.077
  u_cg_west.u_icg   0.082
  u_cg_align.u_icg  0.102
  u_cg_replay.u_icg 0.020
}
proc routed_latest {root} {
  set input [expr {$root == "clk_tap_ungated" ? "A" : "CLK"}]
  lassign [region_midrange $root] middle low high
  set tap [get_property [get_pins $root/$input] arrival_max_rise]
  set predicted [expr {$high - [dict get $::routed_shrink $root] * ($high - $tap)}]
  return [list $low $high $predicted]
}
set regions {clk_tap_ungated u_cg_east.u_icg u_cg_west.u_icg u_cg_align.u_icg u_cg_replay.u_icg}
set ::balance_guard 10.0
set target 0.0
foreach root $regions {
  lassign [routed_latest $root] low high predicted
  puts [format "Region %-18s %6.1f to %6.1f ps, routed latest predicted %6.1f ps" $root $low $high $predicted]
  set target [expr {max($target, $predicted)}]
}
foreach root $regions {
  set input [expr {$root == "clk_tap_ungated" ? "A" : "CLK"}]
  lassign [routed_latest $root] low high predicted
  # Add a buffer only while the predicted latest stays at or below the
  # target once it is in. The slowest region sets the target and cannot be
  # made earlier, so a region above it sets the core's insertion delay. In
  # the second release run the loop went on while the gap was over 10 ps,
  # which left the west side predicted at 346.1 ps (9 buffers) and the
  # history and replay region at 346.5 ps (13 buffers), above the target of
  # 343.8 ps. The west side came out at 354.2 ps at SS, over the 350 ps
  # limit, since its tree shrank by 4.4 ps once routed where the share below
  # predicted 12.5 ps. Each buffer adds about 15 ps; the loop takes the gain
  # of the last one as the next step.
  #
  # A region also stops $::balance_guard ps short of the target. In the first
  # build of release 1.1 the ungated region set the target at 341.6 ps and
  # the west side, predicted at 341.2 ps with 5 delay buffers, came out at
  # 358.2 ps at SS once routed and extracted, 17.0 ps after its prediction;
  # in release 1.0 it came out 4.1 ps after. With the guard, a region predicted as that one
  # was ends at most 348.6 ps, and the regions' latest sinks lie up to
  # guard plus one step apart on the estimate, which the 80 ps skew limit
  # leaves room for.
  set step 15.0
  set count 0
  while {$target - $::balance_guard - $predicted >= $step && $count < 24} {
    set load "$root/$input"
    lassign [[$block findInst $root] getLocation] x y
    set x [expr {$x / double([$block getDbUnitsPerMicron]) - 3.0}]
    set y [expr {$y / double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell $delay_buffer -load_pins $load -location [list $x $y] \
      -buffer_name clk_balance -net_name clk_balance_net
    estimate_parasitics -placement
    incr count
    set before $predicted
    lassign [routed_latest $root] low high predicted
    set step [expr {max($predicted - $before, 5.0)}]
  }
  puts [format "Region %-18s %2d delay buffers, %6.1f to %6.1f ps, routed latest predicted %6.1f ps, target %6.1f ps less %.1f ps" \
    $root $count $low $high $predicted $target $::balance_guard]
}

# Pad the early leaves of the core domain. The region balance above moves a
# region's sinks together, so the core's skew is the latest region's latest
# sink less the earliest sink of any region, and a region's own spread counts
# in full. In rel20b the west side spread over 61.1 ps at SS and its earliest
# flop set the core's skew at 76.8 ps; in rel21c the west side's flops
# arrived from 238.2 ps against 328.7 ps at the ungated branch, 90.5 ps apart
# against 80 ps. Each leaf buffer whose earliest sink is predicted more than
# $::skew_goal ps before the core's latest gets delay buffers at its input, as
# many as bring that sink up to the goal while its latest sink stays
# $::balance_guard ps under the core's latest, so the core's insertion delay
# is not raised. The routed shrink of each region applies to the leaves as to
# its latest sink. Two passes: the first takes 15 ps a buffer, the second
# mends what the first predicted wrong.
set ::skew_goal 60.0
set ::regions $regions
proc routed_arrival {root arrival} {
  set input [expr {$root == "clk_tap_ungated" ? "A" : "CLK"}]
  set tap [get_property [get_pins $root/$input] arrival_max_rise]
  return [expr {$arrival - [dict get $::routed_shrink $root] * ($arrival - $tap)}]
}
proc leaf_arrivals {root leaf} {
  set arrivals {}
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    if {[string match ICG* [$master getName]]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend arrivals [routed_arrival $root [get_property $pin arrival_max_rise]]
  }
  return $arrivals
}
proc core_extremes {} {
  set low 1e9
  set high -1e9
  foreach root $::regions {
    foreach leaf [lindex [walk_tree [region_net $root]] 0] {
      set arrivals [leaf_arrivals $root $leaf]
      if {![llength $arrivals]} continue
      set low [expr {min($low, [tcl::mathfunc::min {*}$arrivals])}]
      set high [expr {max($high, [tcl::mathfunc::max {*}$arrivals])}]
    }
  }
  return [list $low $high]
}
lassign [core_extremes] core_low core_high
puts [format "Clock: core sinks predicted routed %.1f to %.1f ps before leaf padding" $core_low $core_high]
set leaf_step 15.0
for {set pass 1} {$pass <= 2} {incr pass} {
  set floor [expr {$core_high - $::skew_goal}]
  set ceiling [expr {$core_high - $::balance_guard}]
  set pads {}
  foreach root $regions {
    foreach leaf [lindex [walk_tree [region_net $root]] 0] {
      set arrivals [leaf_arrivals $root $leaf]
      if {![llength $arrivals]} continue
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      if {$low >= $floor} continue
      set driver [driver_of $leaf]
      if {$driver == "" || [$driver findITerm A] == "NULL"} continue
      if {![string match BUF* [[$driver getMaster] getName]]} continue
      set want [expr {int(ceil(($floor - $low) / $leaf_step))}]
      set room [expr {int(floor(($ceiling - $high) / $leaf_step))}]
      set count [expr {min($want, $room, 3)}]
      if {$count > 0} {
        lappend pads [$driver getName] $count
      }
    }
  }
  set added 0
  foreach {name count} $pads {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu) - 2.0}]
    set y [expr {$y / double($dbu)}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $name/A] -location [list $x $y] \
        -buffer_name clk_pad -net_name clk_pad_net
      incr added
    }
  }
  estimate_parasitics -placement
  set before_high $core_high
  lassign [core_extremes] core_low core_high
  puts [format "Clock: leaf padding pass %d, %d leaves given %d delay buffers, core sinks predicted routed %.1f to %.1f ps" \
    $pass [expr {[llength $pads] / 2}] $added $core_low $core_high]
  if {$added == 0} break
}

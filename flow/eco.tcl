# Post-route repair on extracted parasitics

# Only threshold-voltage swaps are made. A cell of another flavour has the
# same footprint and pins, so the routed wires stay as they are. An ECO with
# new buffers took 21 cells and 59 nets into detailed routing, and the
# router then reported 1.9 million violations over the whole block in its
# first pass.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_route.odb 5_route.sdc
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires and annotate both corners with them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Print the figures that the repair works on. The worst slack and the TNS
# come from a path search, because report_worst_slack and report_tns keep a
# figure from before swapMaster: on the routed database of release 1.0,
# after the first hold pass, report_worst_slack read -384.30 ps while
# report_checks found +3.42 ps.
proc report_state {label} {
  puts "ECO $label"
  foreach kind {max min} {
    set worst ""
    set total 0.0
    foreach path_end [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
      set total [expr {$total + [$path_end slack]}]
    }
    foreach path_end [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
      set slack [$path_end slack]
      if {$worst == "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts [format "ECO %s: worst slack %.3f ps, total negative slack %.3f ps" $kind [expr {$worst * 1e12}] [expr {$total * 1e12}]]
  }
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  report_check_types -max_slew -max_capacitance -violators
}
report_state "before repair"

# Note every cell's master, to count the swaps
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Leave the clock network alone. A path's pins include its launch clock
# path, and a clock buffer slowed for the hold of one path delays the capture
# clock of others: in the first run of release 1.1 the hold passes swapped 45
# clock buffers and left -4.31 ps at u_comb_w.remote_fifo[7][6]/SI.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Swap the drivers of nets within 10% of the slew limit to the fastest
# flavour. The Liberty limit is 320 ps. In the second release run this
# session saw no pin over it, and the sign-off read 318.7 ps at FF at
# _171711_/A2, a load of a BUFx10 from placement repair with 36 loads, so the
# swap works to 288 ps, the margin of placement repair. The limit is set in
# this session only; the tighter of it and Liberty's applies.
set db [ord::get_db]
set swapped 0
set_max_transition 288 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set candidates {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin == ""} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm == "NULL" || $iterm == ""} continue
  set net [$iterm getNet]
  if {$net == "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    lappend candidates [[$iterm getInst] getName]
  }
}

# Swap in the order of instance names, which is the same in every session
foreach inst_name [lsort -unique $candidates] {
  set inst [$block findInst $inst_name]
  if {[drives_clock $inst]} continue
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} fast]} continue
  set master [$db findMaster $fast]
  if {$master != "NULL"} {
    $inst swapMaster $master
    incr swapped
  }
}
puts "ECO: $swapped drivers of nets within 10% of the slew limit swapped to SLVT"

# Clock drivers are left alone above, so a leaf buffer's input over the
# Liberty slew limit is mended by load: every leaf buffer of its clock goes
# from SLVT to LVT, whose input has 3.5% less capacitance, and the clock's
# branches move together, so its skew stays. In rel18a one BUFx12f of
# west_rx_clk drove 14 leaf buffers over about 100 um, and two of them read
# 321.3 ps at SS against 320 ps; with the 46 leaves of west_rx_clk in LVT
# they read 311.8 ps, the clock's latency rose by 14 ps and its worst hold
# went from 7.9 ps to 6.7 ps.
set_max_transition 1000000 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set_max_transition 288 [current_design]
set slow_clocks {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  if {![regexp {^clkbuf_leaf_[0-9]+(?:p[0-9]+)?_(\S+)/A$} $name -> clock]} continue
  lappend slow_clocks $clock
}
set leaf_swaps 0
foreach clock [lsort -unique $slow_clocks] {
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match "clkbuf_leaf_*_$clock" [$inst getName]]} {
      lappend leaves [$inst getName]
    }
  }
  foreach inst_name [lsort $leaves] {
    set inst [$block findInst $inst_name]
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} lower]} continue
    set master [$db findMaster $lower]
    if {$master != "NULL"} {
      $inst swapMaster $master
      incr leaf_swaps
    }
  }
}
puts "ECO: $leaf_swaps leaf buffers of clocks over the slew limit ([lsort -unique $slow_clocks]) swapped to LVT"

# Narrow the core domain's skew by slowing the buffers of its earliest
# leaves. The tree stage balances on estimated wires, and the routed skew at
# SS came out at 76.8 ps in rel20b and 90.5 ps in rel21c against the clock
# report's limit of 80 ps. The core's sinks are every flop and SRAM clock pin
# below the core_clk port, through the trunk, the taps and the regional
# gates. While their late arrivals here spread over more than $skew_goal ps,
# each leaf buffer whose earliest sink lies more than $skew_goal ps before
# the latest, and whose own latest sink lies $skew_room ps or more before it, goes
# one flavour slower (SLVT to LVT, LVT to RVT), for up to four passes. A
# swap keeps the routed wires, and the setup and hold passes below judge
# the paths on the clock that results. This session reads both corners, so
# an arrival is the slow corner's.
set skew_goal 72.0
set skew_room 10.0
proc core_clock_sinks {} {
  set block [ord::get_db_block]
  set sinks {}
  set leaves [dict create]
  set nets [list [[$block findBTerm core_clk] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential] || [$master isBlock]} {
        if {[string toupper [[$iterm getMTerm] getName]] != "CLK"} {
          error "ECO: core clock net [$net getName] reaches [$inst getName]/[[$iterm getMTerm] getName], not a clock pin"
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend sinks $pin
        if {$driver != ""} {
          dict lappend leaves [$driver getName] $pin
        }
      } elseif {[$inst findITerm Y] != "NULL" && [[$inst findITerm Y] getNet] != "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $sinks $leaves]
}
proc pin_arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "ECO: no arrival at $name (got '$value')"
  }
  return $value
}
lassign [core_clock_sinks] core_sinks core_leaves
if {[llength $core_sinks] < 1000} {
  error "ECO: only [llength $core_sinks] core clock sinks found below core_clk"
}
set skew_swaps 0
set slower_clock {_SL _L _L _R}
for {set pass 1} {$pass <= 4} {incr pass} {
  set arrivals [dict create]
  foreach pin $core_sinks {
    dict set arrivals $pin [pin_arrival $pin]
  }
  set low [tcl::mathfunc::min {*}[dict values $arrivals]]
  set high [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts [format "ECO: core clock sinks %d, late arrivals %.1f to %.1f ps, skew %.1f ps" \
    [llength $core_sinks] $low $high [expr {$high - $low}]]
  if {$high - $low <= $skew_goal} break
  set swaps 0
  foreach name [lsort [dict keys $core_leaves]] {
    set times {}
    foreach pin [dict get $core_leaves $name] {
      lappend times [dict get $arrivals $pin]
    }
    set leaf_low [tcl::mathfunc::min {*}$times]
    set leaf_high [tcl::mathfunc::max {*}$times]
    if {$high - $leaf_low <= $skew_goal || $high - $leaf_high < $skew_room} continue
    set inst [$block findInst $name]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {![regexp {^(.*_ASAP7_75t)(_SL|_L)$} [[$inst getMaster] getName] -> base flavour]} continue
    set master [$db findMaster $base[dict get $slower_clock $flavour]]
    if {$master != "NULL"} {
      $inst swapMaster $master
      incr swaps
    }
  }
  puts "ECO: skew pass $pass, $swaps leaf buffers of early core sinks swapped to a slower flavour"
  incr skew_swaps $swaps
  if {$swaps == 0} break
}
puts "ECO: $skew_swaps leaf buffer swaps for the core's skew"

# Repair setup by threshold-voltage swaps alone: every cell on a path that
# misses by less than the margin goes to SLVT, for up to five passes. The
# flow's repair_timing crashed here in the global router's callback of
# swapMaster (signal 11 in GlobalRouter::addDirtyNet), since this session
# has no global routes.
set margin 3.0
for {set pass 1} {$pass <= 5} {incr pass} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm == "NULL" || $iterm == "" || ![$iterm isOutputSignal]} continue
      lappend candidates [[$iterm getInst] getName]
    }
  }
  set swaps 0
  foreach inst_name [lsort -unique $candidates] {
    set inst [$block findInst $inst_name]
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] || [string match ICG* $name] || [drives_clock $inst]} continue
    if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} fast]} continue
    set master [$db findMaster $fast]
    if {$master != "NULL"} {
      $inst swapMaster $master
      incr swaps
    }
  }
  puts "ECO: pass $pass, $swaps cells on paths within $margin ps swapped to SLVT"
  if {$swaps == 0} break
}

# Repair hold by threshold-voltage swaps towards RVT, the slowest flavour,
# on paths that miss hold by less than the margin, for cells whose setup
# slack covers the added delay. Hold repair with buffers would need new
# routing. This session reads one extraction for both corners, and the
# sign-off reads hold at FF up to 2.2 ps worse: in the second release run
# dfe_data[107] to u_ingress.pin_data[107] read +2.16 ps here, above a margin
# of 2 ps, and -0.055 ps at sign-off. The margin of 5 ps covers that spread.
# The launching flop is a candidate too, because a scan hop from one flop's
# output straight to the next one's SI has no other cell: without it, two
# such hops stayed at +0.60 and +1.31 ps in the second session of release 1.1.
set hold_margin 5.0
set setup_reserve 40.0
set slower {_SL _L _L _R}
for {set pass 1} {$pass <= 6} {incr pass} {
  # Collect the cells first, since a timing query after a swap frees the paths
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 500 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm == "NULL" || $iterm == "" || ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match ICG* $name] || [drives_clock $inst]} continue
      if {![regexp {_ASAP7_75t_(SL|L)$} $name]} continue
      lappend candidates [list [$inst getName] [get_full_name $pin]]
    }
  }

  # Judge the cells in the order of instance and pin names. Each swap
  # changes the setup slack that later candidates are judged on, and the
  # order of database handles differs from session to session.
  set swaps 0
  foreach candidate [lsort -unique $candidates] {
    lassign $candidate inst_name pin_name
    set inst [$block findInst $inst_name]
    set setup [get_property [get_pins $pin_name] slack_max]
    if {![string is double -strict $setup] || $setup < $setup_reserve} continue
    regexp {^(.*_ASAP7_75t)(_SL|_L)$} [[$inst getMaster] getName] -> base flavour
    set master [$db findMaster $base[dict get $slower $flavour]]
    if {$master != "NULL"} {
      $inst swapMaster $master
      incr swaps
    }
  }
  puts "ECO: hold pass $pass, $swaps cells on paths within $hold_margin ps of hold swapped to a slower flavour"
  if {$swaps == 0} break
}

# List the swaps for flow/eco_apply.tcl. Extraction re-encodes the routed
# wires and drops the router's patches, so this session's database is not
# written: in the closure pass a net lost 17 of its 30 wire items, and the
# sign-off's routing check found thousands of Min Area markers.
set changed 0
set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
foreach inst_name [lsort [dict keys $masters]] {
  set master [[[$block findInst $inst_name] getMaster] getName]
  if {[dict get $masters $inst_name] != $master} {
    puts $file "$inst_name $master"
    incr changed
  }
}
close $file
puts "ECO: $changed cells swapped to another flavour"
report_state "after repair"

# Stop on a pin left over the Liberty limits of slew or capacitance, read on
# the extracted wires after the swaps. The limit of 288 ps set above is
# lifted, so that Liberty's own limits bind. In the build of candidate
# cand12a this session read 339.95 ps at _192220_/A2 after the swaps, as the
# sign-off did at SS, and the stage went on.
set_max_transition 1000000 [current_design]
set slew_over [sta::max_slew_violation_count]
set cap_over [sta::max_capacitance_violation_count]
puts "ECO: $slew_over pins over the slew limit, $cap_over pins over the capacitance limit"
if {$slew_over > 0 || $cap_over > 0} {
  report_check_types -max_slew -max_capacitance -violators
  error "ECO: pins over the Liberty limits remain after the swaps"
}

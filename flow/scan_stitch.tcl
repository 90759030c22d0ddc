# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(1.08 * $dbu)}]

# Follow a net back through buffers, inverters and clock gates to the pin
# that drives it.
proc source_of {net} {
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] == 1 && ![$master isSequential]} {
      set net [[lindex $inputs 0] getNet]
      continue
    }
    return [list inst $inst]
  }
  return {}
}

# group the flops by clock port
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  lassign [source_of [[$inst findITerm CLK] getNet]] kind clock
  if {$kind != "port"} {
    error "Flop [$inst getName] has no clock port"
  }
  dict set domain $inst $clock
  if {[string match SDF* [$master getName]]} {
    lappend flops $inst
  }
}

# A synchroniser's first stage takes its data from a flop of another clock.
# Keep it directly ahead of its second stage, so that it feeds nothing else.
set fed_by [dict create]
dict for {inst clock} $domain {
  lassign [source_of [[$inst findITerm D] getNet]] kind driver
  if {$kind == "inst"} {
    dict lappend fed_by $driver $inst
  }
}
set first_of [dict create]
dict for {driver loads} $fed_by {
  if {![dict exists $domain $driver]} continue
  foreach inst $loads {
    if {[dict get $domain $driver] == [dict get $domain $inst] || ![dict exists $fed_by $inst]} continue
    foreach next [dict get $fed_by $inst] {
      if {$inst in $flops && $next in $flops && [dict get $domain $next] == [dict get $domain $inst] && ![dict exists $first_of $next]} {
        dict set first_of $next $inst
        break
      }
    }
  }
}
set firsts [dict values $first_of]
puts "Scan: [llength $flops] scan flops, [llength $firsts] synchroniser first stages kept ahead of their second stage"

# units of the chains: a flop alone, or a first stage with its second stage
set units [dict create]
foreach inst $flops {
  if {$inst in $firsts} continue
  set unit [list $inst]
  if {[dict exists $first_of $inst]} {
    set unit [list [dict get $first_of $inst] $inst]
  }
  dict lappend units [dict get $domain $inst] $unit
}

# Order units in bands across a column, alternating direction in each band.
proc serpentine {units down band} {
  set keyed {}
  foreach unit $units {
    set location [[lindex $unit end] getLocation]
    lappend keyed [list [expr {[lindex $location 1] / $band}] [lindex $location 0] $unit]
  }
  set ordered {}
  set rows [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {$down} {
    set rows [lsort -integer -decreasing $rows]
  }
  set flip 0
  foreach row $rows {
    set in_row [lsearch -all -inline -index 0 -integer $keyed $row]
    set in_row [lsort -integer -index 1 {*}[expr {$flip ? "-decreasing" : ""}] $in_row]
    foreach item $in_row {
      lappend ordered [lindex $item 2]
    }
    set flip [expr {!$flip}]
  }
  return $ordered
}

# Cut a clock's units into columns by x, one chain each. A chain runs down
# the west half of its column and back up the east half, so that both ends
# are near the north edge.
proc chains_of {units count band} {
  set keyed [lsort -integer -index 0 [lmap unit $units {list [lindex [[lindex $unit end] getLocation] 0] $unit}]]
  set per [expr {double([llength $keyed]) / $count}]
  set chains {}
  for {set column 0} {$column < $count} {incr column} {
    set part [lrange $keyed [expr {round($column * $per)}] [expr {round(($column + 1) * $per) - 1}]]
    set half [expr {[llength $part] / 2}]
    set west [lmap item [lrange $part 0 [expr {$half - 1}]] {lindex $item 1}]
    set east [lmap item [lrange $part $half end] {lindex $item 1}]
    lappend chains [concat [serpentine $west 1 $band] [serpentine $east 0 $band]]
  }
  return $chains
}

set plan [list core_clk 8 east_rx_clk 1 west_rx_clk 1 ring_tx_clk 1 reg_clk 1]
set chains {}
set chain_clock {}
foreach {clock count} $plan {
  if {![dict exists $units $clock]} {
    error "No scan flops on $clock"
  }
  foreach chain [chains_of [dict get $units $clock] $count $band] {
    lappend chains $chain
    lappend chain_clock $clock
  }
}
if {[dict size $units] != 5} {
  error "Scan flops on unplanned clocks: [dict keys $units]"
}

# stitch: scan_in, SI of each flop from the QN of the one before, scan_out
set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "# chain clock position instance"
set index 0
foreach chain $chains clock $chain_clock {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set position 0
  foreach inst [concat {*}$chain] {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
    puts $file "$index $clock $position [$inst getName]"
    incr position
  }

  # drive scan_out from the last flop, in place of its tie cell
  set out [$block findBTerm "scan_out\[$index\]"]
  set tied [$out getNet]
  $out disconnect
  foreach iterm [$tied getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  $out connect $previous
  puts "Scan: chain $index on $clock, $position flops"
  incr index
}
close $file
puts "Scan: chain order written to $::env(SCAN_CHAIN_FILE)"

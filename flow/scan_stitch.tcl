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

# Find the regional gate that a flop's clock passes, or none
proc gate_of {net} {
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# group the flops by clock port and, in the core domain, by regional gate
set flops {}
set domain [dict create]
set region [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [source_of $clock_net] kind clock
  if {$kind != "port"} {
    error "Flop [$inst getName] has no clock port"
  }
  dict set domain $inst $clock
  set gate [gate_of $clock_net]
  dict set region $inst [expr {$gate == "" ? "$clock ungated" : "$clock $gate"}]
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

# Put each synchroniser pair beside the nearest other flop of its clock, and
# the cells between its two stages (the inverter that restores the polarity
# of QN) with it. Its first stage takes its input from another clock and is
# untimed, so the placer pulled u_reg_ring.u_sync.stage1_reg[2] 80 um out of
# the register clock's area, and its leaf broke the clock slew limit. With
# the first stage moved onto its second stage only, the release run still
# had that pair at the north edge, 57 um from the other sinks of its leaf
# (100.6 ps of clock slew at TT against 60 ps), and its inverter 125 um away,
# where three repeaters went on the wire to it. Detailed placement legalises
# the cells side by side.
proc between {first second} {
  set d_net [[$second findITerm D] getNet]
  set parent [dict create]
  set front [list $first]
  for {set depth 0} {$depth < 4 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach inst $front {
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] == "NULL"} continue
        foreach load [[$out getNet] getITerms] {
          set cell [$load getInst]
          if {![$load isInputSignal] || $cell == $second || [dict exists $parent $cell]} continue
          if {[[$cell getMaster] isSequential]} continue
          set inputs 0
          foreach pin [$cell getITerms] {
            if {[$pin isInputSignal]} {
              incr inputs
            }
          }
          if {$inputs != 1} continue
          dict set parent $cell $inst
          lappend next $cell
        }
      }
    }
    foreach cell $next {
      foreach out [$cell getITerms] {
        if {![$out isOutputSignal] || [$out getNet] != $d_net} continue
        set chain {}
        while {$cell != $first} {
          lappend chain $cell
          set cell [dict get $parent $cell]
        }
        return $chain
      }
    }
    set front $next
  }
  return {}
}
set paired [dict create]
dict for {second first} $first_of {
  dict set paired $second 1
  dict set paired $first 1
}
set farthest 0.0
set carried 0
dict for {second first} $first_of {
  lassign [$second getLocation] x y
  set clock [dict get $domain $second]
  set best ""
  dict for {inst other} $domain {
    if {$other != $clock || [dict exists $paired $inst]} continue
    lassign [$inst getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best == "" || $distance < $best} {
      set best $distance
      set target [list $ox $oy]
    }
  }
  if {$best == ""} {
    set target [list $x $y]
    set best 0
  }
  set farthest [expr {max($farthest, $best / double($dbu))}]
  set cells [concat [list $second $first] [between $first $second]]
  incr carried [expr {[llength $cells] - 2}]
  foreach cell $cells {
    $cell setLocation {*}$target
  }
}
set firsts [dict values $first_of]
puts "Scan: [llength $flops] scan flops, [llength $firsts] synchroniser pairs put beside a flop of their clock (farthest move [format %.1f $farthest] um), with $carried cells between their stages"

# units of the chains: a flop alone, or a first stage with its second stage
set units [dict create]
foreach inst $flops {
  if {$inst in $firsts} continue
  set unit [list $inst]
  if {[dict exists $first_of $inst]} {
    set unit [list [dict get $first_of $inst] $inst]
  }
  dict lappend units [dict get $region $inst] $unit
}

# Order units tile by tile, in rows of tiles that alternate direction, and
# in bands inside each tile. The tiles are about the size of one leaf
# cluster of the clock tree, so most neighbours in a chain share a leaf
# buffer and their hold check sees no skew. Long bands across a column
# crossed a leaf boundary every few flops, and 8,900 scan inputs took hold
# buffers.
proc tile_order {units down tile band} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit end] getLocation] x y
    set tile_row [expr {$y / $tile}]
    set tile_column [expr {$x / $tile}]
    set inner_band [expr {($y % $tile) / $band}]
    lappend keyed [list $tile_row $tile_column $inner_band $x $unit]
  }
  set ordered {}
  set rows [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {$down} {
    set rows [lsort -integer -decreasing $rows]
  }
  set flip 0
  foreach row $rows {
    set in_row [lsearch -all -inline -index 0 -integer $keyed $row]
    set columns [lsort -integer -unique [lmap item $in_row {lindex $item 1}]]
    if {$flip} {
      set columns [lsort -integer -decreasing $columns]
    }
    foreach column $columns {
      set in_tile [lsearch -all -inline -index 1 -integer $in_row $column]
      set bands [lsort -integer -unique [lmap item $in_tile {lindex $item 2}]]
      if {$down} {
        set bands [lsort -integer -decreasing $bands]
      }
      set band_flip $flip
      foreach inner $bands {
        set in_band [lsearch -all -inline -index 2 -integer $in_tile $inner]
        set in_band [lsort -integer -index 3 {*}[expr {$band_flip ? "-decreasing" : ""}] $in_band]
        foreach item $in_band {
          lappend ordered [lindex $item 4]
        }
        set band_flip [expr {!$band_flip}]
      }
    }
    set flip [expr {!$flip}]
  }
  return $ordered
}

# Cut a group's units into columns by x, one chain each. A chain runs down
# the west half of its column and back up the east half, so that both ends
# are near the north edge.
proc chains_of {units count tile band} {
  set keyed [lsort -integer -index 0 [lmap unit $units {list [lindex [[lindex $unit end] getLocation] 0] $unit}]]
  set per [expr {double([llength $keyed]) / $count}]
  set chains {}
  for {set column 0} {$column < $count} {incr column} {
    set part [lrange $keyed [expr {round($column * $per)}] [expr {round(($column + 1) * $per) - 1}]]
    set half [expr {[llength $part] / 2}]
    set west [lmap item [lrange $part 0 [expr {$half - 1}]] {lindex $item 1}]
    set east [lmap item [lrange $part $half end] {lindex $item 1}]
    lappend chains [concat [tile_order $west 1 $tile $band] [tile_order $east 0 $tile $band]]
  }
  return $chains
}

# Share a clock's chains among its regions in proportion to their flops.
# Regions with less than half a chain's flops share one chain, region after
# region, and each of their joins is a hop between regions.
proc share_chains {units clock count} {
  set total 0
  set sizes [dict create]
  dict for {key list} $units {
    if {[lindex $key 0] != $clock} continue
    set size [llength [concat {*}$list]]
    dict set sizes $key $size
    incr total $size
  }
  set per [expr {double($total) / $count}]
  set groups [dict create]
  set small {}
  dict for {key size} $sizes {
    if {$size < $per / 2.0 && [dict size $sizes] > 1} {
      lappend small $key
    } else {
      dict set groups [list $key] [expr {$size / $per}]
    }
  }
  if {[llength $small]} {
    dict set groups $small [expr {[tcl::mathop::+ {*}[lmap key $small {dict get $sizes $key}]] / $per}]
  }
  set shares [dict create]
  set given 0
  dict for {keys exact} $groups {
    set whole [expr {max(1, int($exact))}]
    dict set shares $keys $whole
    incr given $whole
  }
  while {$given < $count} {
    set best ""
    set best_left -1e9
    dict for {keys exact} $groups {
      set left [expr {$exact - [dict get $shares $keys]}]
      if {$left > $best_left} {
        set best $keys
        set best_left $left
      }
    }
    dict incr shares $best
    incr given
  }
  if {$given > $count} {
    error "Scan: $clock needs $given chains for its regions, $count planned"
  }
  return $shares
}

set tile [expr {round(6.48 * $dbu)}]
set plan [list core_clk 8 east_rx_clk 1 west_rx_clk 1 ring_tx_clk 1 reg_clk 1]
set chains {}
set chain_clock {}
set placed {}
set clocks_seen [lsort -unique [lmap key [dict keys $units] {lindex $key 0}]]
foreach {clock count} $plan {
  if {$clock ni $clocks_seen} {
    error "No scan flops on $clock"
  }
  dict for {keys share} [share_chains $units $clock $count] {
    if {[llength $keys] == 1} {
      set parts [chains_of [dict get $units [lindex $keys 0]] $share $tile $band]
    } else {
      set joined {}
      foreach key $keys {
        lappend joined {*}[tile_order [dict get $units $key] 1 $tile $band]
        puts "Scan: $clock [lindex $key 1] in a shared chain"
      }
      set parts [list $joined]
      puts "Scan: [expr {[llength $keys] - 1}] hops between regions in the shared chain of $clock"
    }
    foreach chain $parts {
      lappend placed [list [lindex [[lindex $chain 0 end] getLocation] 0] $chain]
    }
  }

  # number a clock's chains from west to east, as their ports are
  foreach item [lsort -integer -index 0 $placed] {
    lappend chains [lindex $item 1]
    lappend chain_clock $clock
  }
  set placed {}
}
if {[llength $clocks_seen] != 5} {
  error "Scan flops on unplanned clocks: $clocks_seen"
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

# Buffer each scan port at its pin, as the flow does for the other ports
# before placement, when the scan ports were still unconnected. The port
# keeps its net, and the flops move to the buffer's side.
set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  regsub -all {[][]} $name _ base
  set inst [odb::dbInst_create $block $port_buffer "${base}buffer"]
  set inner [odb::dbNet_create $block "${base}buffered"]
  set net [$bterm getNet]
  if {[$bterm getIoType] == "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "Scan: a buffer at each scan port"

# Spare cell report

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set control_units {u_prot u_replay u_align_e u_align_w u_comb_e u_comb_w u_reg_ring u_rx_e u_rx_w u_tx_e u_tx_w}

# Follow a clock net back through buffers and inverters to its regional
# gate or its port.
proc clock_region {net} {
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return [$inst getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "undriven"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# collect spares by kind and the standard-cell area
set spares [dict create]
set count [dict create]
set spare_area 0
set cell_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_} [$inst getName] -> group kind]} continue
  if {$kind == "tie" || $kind == "tied"} continue
  set spare_area [expr {$spare_area + $area}]
  if {$kind == "buf"} {
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
    set kind buf_$flavour
  }
  if {$kind == "flop"} {
    set kind "flop [clock_region [[$inst findITerm CLK] getNet]]"
  }
  dict lappend spares $kind [centre $inst]
  dict incr count $kind
}
if {[dict size $spares] == 0} {
  error "Spare report: no spare cells in $::env(ODB)"
}
set total [tcl::mathop::+ {*}[dict values $count]]
puts "Spare report: $total spare cells, [format %.2f $spare_area] um2, [format %.2f [expr {100.0 * $spare_area / $cell_area}]]% of [format %.1f $cell_area] um2 of standard cells ($cells cells)"
foreach kind [lsort [dict keys $count]] {
  puts [format "  %-32s %5d" $kind [dict get $count $kind]]
}

# distance from each control flop to the nearest spare of each kind, in um
set gate_kinds [lsort [lmap kind [dict keys $spares] {expr {[string match flop* $kind] ? [continue] : $kind}}]]
set unit_flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit ni $control_units} continue
  dict lappend unit_flops $unit [list [centre $inst] "flop [clock_region [[$inst findITerm CLK] getNet]]"]
}

proc nearest {point places} {
  lassign $point x y
  set best -1
  foreach place $places {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

puts ""
puts "Largest distance (um, Manhattan) from a flop of each control unit to the nearest spare of each kind"
puts [format "%-11s %6s %s %8s" unit flops [join [lmap kind $gate_kinds {format %7s $kind}] " "] flop]
set failed 0
foreach unit $control_units {
  if {![dict exists $unit_flops $unit]} {
    puts "Spare report: no flops in $unit"
    set failed 1
    continue
  }
  set worst [dict create]
  foreach item [dict get $unit_flops $unit] {
    lassign $item point region
    foreach kind [concat $gate_kinds [list flop]] {
      set key [expr {$kind == "flop" ? $region : $kind}]
      if {![dict exists $spares $key]} {
        puts "Spare report: no spare flop on $region, which clocks $unit"
        set failed 1
        dict set spares $key {}
        continue
      }
      if {[llength [dict get $spares $key]] == 0} continue
      set distance [nearest $point [dict get $spares $key]]
      if {![dict exists $worst $kind] || $distance > [dict get $worst $kind]} {
        dict set worst $kind $distance
      }
    }
  }
  set row [format "%-11s %6d" $unit [llength [dict get $unit_flops $unit]]]
  foreach kind [concat $gate_kinds [list flop]] {
    set value [expr {[dict exists $worst $kind] ? [format %.1f [expr {double([dict get $worst $kind]) / $dbu}]] : "none"}]
    append row [format " %7s" $value]
  }
  puts $row
}
if {$failed} {
  error "Spare report: a control unit or clock has no spares"
}

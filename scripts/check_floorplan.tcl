# Floorplan and scan check on the placed design

set failures 0
proc result {ok message} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
puts "Checking $::env(ODB)"

# utilisation and aspect
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($utilisation - 59.0) <= 4.0}] [format "utilisation %.1f%% (cells %.0f um2, macros %.0f um2), 59%% within 4 points" $utilisation $cell_area $macro_area]
result [expr {abs($aspect - 1.3) <= 0.02}] [format "core %.2f x %.2f um, aspect %.3f, 1.3 within 0.02" $core_width $core_height $aspect]

# macros by name
proc macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
set names {align_w0 {align_w.*bank0} align_w1 {align_w.*bank1} hist0 hist0 hist1 hist1 hist2 hist2 hist3 hist3
  align_e0 {align_e.*bank0} align_e1 {align_e.*bank1} txbuf_w {txbuf_w|tx_w\..*u_sram} txbuf_e {txbuf_e|tx_e\..*u_sram}}
set macros {}
foreach {key pattern} $names {
  set found [macro $pattern]
  result [expr {[llength $found] == 1}] "macro $key found once"
  dict set macros $key [lindex $found 0]
}
set all_macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
result [expr {[llength $all_macros] == 10}] "ten macros in the design"

# macros inside the core, apart, fixed, R0 or MY
set outside {}
set turned {}
set loose {}
set overlaps {}
foreach inst $all_macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose [$inst getName]
  }
  foreach other $all_macros {
    if {$other <= $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlaps "[$inst getName] [$other getName]"
    }
  }
}
result [expr {[llength $outside] == 0}] "macros inside the core $outside"
result [expr {[llength $overlaps] == 0}] "macros clear of each other $overlaps"
result [expr {[llength $turned] == 0}] "macro orientations R0 or MY only $turned"
result [expr {[llength $loose] == 0}] "macros fixed $loose"

# north row: pairs facing a channel of 10 um or more, flush with the north edge
set row_bottom [$core yMax]
foreach {west east} {align_w0 align_w1 hist0 hist1 hist2 hist3 align_e0 align_e1} {
  set west_inst [dict get $macros $west]
  set east_inst [dict get $macros $east]
  set channel [expr {([[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]) / $dbu}]
  result [expr {$channel >= 10.0}] [format "channel %s to %s is %.2f um" $west $east $channel]
  result [expr {[$west_inst getOrient] == "MY" && [$east_inst getOrient] == "R0"}] "pair $west $east faces its pins into the channel"
  foreach inst [list $west_inst $east_inst] {
    result [expr {([$core yMax] - [[$inst getBBox] yMax]) / $dbu < 0.1}] "[$inst getName] flush with the north edge"
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
  }
}
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set hist1_box [[dict get $macros hist1] getBBox]
set hist2_box [[dict get $macros hist2] getBBox]
set gap_centre [expr {([$hist1_box xMax] + [$hist2_box xMin]) / 2}]
result [expr {abs($gap_centre - $centre) / $dbu < 1.0}] "history banks centred on the north edge"
set west_box [[dict get $macros align_w0] getBBox]
set east_box [[dict get $macros align_e1] getBBox]
result [expr {[$west_box xMin] == [$core xMin] && [$east_box xMax] == [$core xMax]}] "align banks at the west and east ends"
set txbuf_w [dict get $macros txbuf_w]
set txbuf_e [dict get $macros txbuf_e]
set west_box [$txbuf_w getBBox]
set east_box [$txbuf_e getBBox]
result [expr {[$west_box yMax] < $row_bottom && [$west_box xMax] < $centre && [$txbuf_w getOrient] == "MY"}] "west packet buffer below the row, west side, pins east"
result [expr {[$east_box yMax] < $row_bottom && [$east_box xMin] > $centre && [$txbuf_e getOrient] == "R0"}] "east packet buffer below the row, east side, pins west"

# keep-outs: no row within 2 um of a macro, soft blockages over the channels
set halo [expr {round(2.0 * $dbu) - 1}]
set rows_in_halo 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $all_macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] && [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      incr rows_in_halo
    }
  }
}
result [expr {$rows_in_halo == 0}] "no rows within the 2 um halo of a macro ($rows_in_halo found)"
foreach {west east} {align_w0 align_w1 hist0 hist1 hist2 hist3 align_e0 align_e1} {
  set west_box [[dict get $macros $west] getBBox]
  set east_box [[dict get $macros $east] getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= [$west_box xMax] && [$box xMax] >= [$east_box xMin] && [$box yMin] <= [$west_box yMin] && [$box yMax] >= [$west_box yMax]} {
      set covered 1
    }
  }
  result $covered "soft blockage over the channel $west to $east"
}

# pins by interface, edge and layer
proc edge_of {box die} {
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return none
}
set plan {
  {^east_} east {M4 M6}
  {^west_} west {M4 M6}
  {^(dfe_|core_clk|core_rst_n)} south {M5 M7}
  {^(reg_|scan_|ring_tx_)} north {M5 M7}
}
set misplaced {}
set south_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set edge [edge_of $box $die]
  set planned 0
  foreach {pattern side layers} $plan {
    if {[regexp $pattern $name]} {
      set planned 1
      if {$edge != $side || $layer ni $layers} {
        lappend misplaced "$name on $edge $layer, planned $side $layers"
      }
    }
  }
  if {!$planned} {
    lappend misplaced "$name has no planned edge"
  }
  if {$edge == "south"} {
    lappend south_pins [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
foreach line [lrange $misplaced 0 9] {
  puts "      $line"
}
result [expr {[llength $misplaced] == 0}] "every port on its planned edge and layer ([llength $misplaced] not)"
set third [expr {[$die dx] / 3}]
set outside [llength [lmap x $south_pins {expr {$x < [$die xMin] + $third || $x > [$die xMax] - $third ? $x : [continue]}}]]
result [expr {$outside == 0}] "DFE and core clock pins in the middle third of the south edge"

# routing and supply layers
set config [read [open $::env(CONFIG)]]
regexp -line {^export MIN_ROUTING_LAYER = (\S+)} $config -> min_layer
regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $config -> max_layer
result [expr {[info exists min_layer] && [info exists max_layer] && $min_layer in {M1 M2} && $max_layer == "M7"}] "routing layers [expr {[info exists min_layer] ? $min_layer : {?}}] to [expr {[info exists max_layer] ? $max_layer : {?}}] in the settings, M1 to M7"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > 7} {
        lappend high [$net getName]
      }
    }
  }
}
result [expr {[llength $high] == 0}] "power grid on M1 to M7 only"

# scan: every flop but the reset synchronisers in exactly one chain, by clock
proc driver_of {net} {
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver == ""} { return {} }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] == 1 && ![$master isSequential]} {
      set net [[lindex $inputs 0] getNet]
      continue
    }
    return [list inst $inst]
  }
  return {}
}
set chain_of [dict create]
set order [dict create]
set duplicate 0
set file [open $::env(CHAINS)]
while {[gets $file line] >= 0} {
  if {[string match #* $line]} continue
  lassign [split $line " "] chain clock position name
  if {[dict exists $chain_of $name]} { incr duplicate }
  dict set chain_of $name $chain
  dict lappend order $chain $name
}
close $file
result [expr {$duplicate == 0}] "no flop in two chains"
result [expr {[dict size $order] == 12}] "12 chains in the chain file"
set expected_clock {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 core_clk 8 east_rx_clk 9 west_rx_clk 10 ring_tx_clk 11 reg_clk}
set outside {}
set wrong_clock {}
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set name [$inst getName]
  if {![string match SDF* [$master getName]]} {
    if {![regexp {u_rst_} $name]} { lappend outside "$name ([$master getName])" }
    continue
  }
  incr flop_count
  if {![dict exists $chain_of $name]} {
    lappend outside $name
    continue
  }
  lassign [driver_of [[$inst findITerm CLK] getNet]] kind clock
  if {$clock != [dict get $expected_clock [dict get $chain_of $name]]} {
    lappend wrong_clock "$name on $clock in chain [dict get $chain_of $name]"
  }
}
foreach line [lrange [concat $outside $wrong_clock] 0 9] {
  puts "      $line"
}
result [expr {[llength $outside] == 0}] "every flop but the reset synchronisers is a scan flop in a chain ($flop_count scan flops, [llength $outside] not)"
result [expr {[llength $wrong_clock] == 0}] "each chain holds flops of its own clock only"

# stitching: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
set broken {}
set ends_on_first_stage {}
dict for {chain names} $order {
  set previous [list port "scan_in\[$chain\]"]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      lappend broken "$name missing"
      continue
    }
    if {[driver_of [[$inst findITerm SI] getNet]] != $previous} {
      lappend broken "chain $chain at $name"
    }
    set previous [list inst $inst]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {[driver_of [$out getNet]] != $previous} {
    lappend broken "chain $chain at scan_out"
  }
  if {[lindex $previous 0] != "inst"} continue
  set last [lindex $previous 1]
  lassign [driver_of [[$last findITerm D] getNet]] kind source
  if {$kind == "inst" && [[$source getMaster] isSequential] && ![[$source getMaster] isBlock]} {
    lassign [driver_of [[$source findITerm CLK] getNet]] kind source_clock
    lassign [driver_of [[$last findITerm CLK] getNet]] kind last_clock
    if {$source_clock != $last_clock} { lappend ends_on_first_stage "chain $chain ends on [$last getName]" }
  }
}
foreach line [lrange $broken 0 9] {
  puts "      $line"
}
result [expr {[llength $broken] == 0}] "every chain stitched from scan_in to scan_out in the order of the chain file"
result [expr {[llength $ends_on_first_stage] == 0}] "no chain ends on a synchroniser's first stage"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: every check passed"

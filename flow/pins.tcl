# Pin placement by interface and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set centre_x [expr {$die_width / 2}]

# Put pins along one edge from the first coordinate in steps, alternating
# layers, each on a track of its own layer.
proc place_edge {names edge first step layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge in {east west}} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set along [expr {round($first * $dbu) + round($index * $step * $dbu)}]
    set along [expr {$origin + round(double($along - $origin) / $pitch) * $pitch}]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set along [expr {$along / double($dbu)}]
    switch $edge {
      east {set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size [list 0.2 $width]}
      west {set location [list 0 $along]; set size [list 0.2 $width]}
      north {set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size [list $width 0.2]}
      south {set location [list $along 0]; set size [list $width 0.2]}
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name width {from 0}} {
  set bits {}
  for {set bit $from} {$bit < $from + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ring ports, below the north macro row on M4 and M6
set macro_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set ring_top [expr {[$core yMax] / double($dbu) - $macro_height - 6.0}]
set ring_bottom [expr {[$core yMin] / double($dbu) + 4.0}]
foreach side {east west} {
  set names [list ${side}_rx_clk ${side}_rx_rst_n ${side}_rx_valid ${side}_rx_sop ${side}_rx_eop ${side}_rx_error]
  lappend names {*}[bus ${side}_rx_data 256]
  lappend names ${side}_tx_ready ${side}_tx_valid ${side}_tx_sop ${side}_tx_eop
  lappend names {*}[bus ${side}_tx_data 256]
  set step [expr {($ring_bottom - $ring_top) / ([llength $names] - 1)}]
  puts "Pins: [llength $names] on the $side edge from $ring_top to $ring_bottom um"
  place_edge $names $side $ring_top $step {M4 M6}
}

# DFE and core clock, centred on the south edge on M5 and M7
set left [concat [bus dfe_data 64] [bus dfe_ts 16] [bus dfe_carrier 4]]
set right [concat core_rst_n dfe_valid dfe_ready dfe_sob [bus dfe_data 64 64] [bus dfe_ts 16 16]]
set step 0.384
set first [expr {$centre_x - [llength $left] * $step}]
puts "Pins: [expr {[llength $left] + [llength $right] + 1}] on the south edge from $first um"
place_edge $left south $first $step {M5 M7}
place_edge core_clk south $centre_x $step M7
place_edge $right south [expr {$centre_x + $step}] $step {M5 M7}

# register ring, scan and ring transmit clock, in the gap of the north row
set left [concat [bus scan_in 12] scan_en reg_clk reg_rst_n reg_in_valid [bus reg_in_data 8]]
set right [concat ring_tx_rst_n reg_irq reg_out_valid [bus reg_out_data 8] [bus scan_out 12]]
set step 0.192
set first [expr {$centre_x - [llength $left] * $step}]
puts "Pins: [expr {[llength $left] + [llength $right] + 1}] on the north edge from $first um"
place_edge $left north $first $step {M5 M7}
place_edge ring_tx_clk north $centre_x $step M7
place_edge $right north [expr {$centre_x + $step}] $step {M5 M7}

# every port must have been placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "Pin [$bterm getName] has no place"
  }
}

# Macro placement from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

# The SRAM pins are all on the west edge on M4. A pair faces its pins into a
# shared channel, so the west macro of a pair is mirrored (MY).
set channel 12.0
set centre_gap 20.0
set tx_inset 15.0
set tx_gap 15.0

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "Macro %-28s %-6s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

set align_w0 [find_macro {align_w.*bank0}]
set align_w1 [find_macro {align_w.*bank1}]
set align_e0 [find_macro {align_e.*bank0}]
set align_e1 [find_macro {align_e.*bank1}]
set hist0 [find_macro {hist0}]
set hist1 [find_macro {hist1}]
set hist2 [find_macro {hist2}]
set hist3 [find_macro {hist3}]
set txbuf_w [find_macro {txbuf_w|tx_w\..*u_sram}]
set txbuf_e [find_macro {txbuf_e|tx_e\..*u_sram}]

set bank_width [expr {[[$hist0 getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[$hist0 getMaster] getHeight] / double($dbu)}]
# place_macro rounds y up to put the pins on M4 tracks, so start one track low
set row_y [expr {$core_top - $bank_height - 0.048}]

# check that the north row fits with room between the pairs
set spare [expr {($core_right - $core_left - 8 * $bank_width - 4 * $channel - $centre_gap) / 2}]
puts [format "North row: %.3f um between the align and history pairs on each side" $spare]
if {$spare < 5.0} {
  error "The north row does not fit the core width"
}

# align banks at the ends of the north row
put_macro $align_w0 $core_left $row_y MY
put_macro $align_w1 [expr {$core_left + $bank_width + $channel}] $row_y R0
put_macro $align_e0 [expr {$core_right - 2 * $bank_width - $channel}] $row_y MY
put_macro $align_e1 [expr {$core_right - $bank_width}] $row_y R0

# history banks at the centre, with a gap for the north pins
set hist1_x [expr {$centre_x - $centre_gap / 2 - $bank_width}]
set hist2_x [expr {$centre_x + $centre_gap / 2}]
put_macro $hist0 [expr {$hist1_x - $channel - $bank_width}] $row_y MY
put_macro $hist1 $hist1_x $row_y R0
put_macro $hist2 $hist2_x $row_y MY
put_macro $hist3 [expr {$hist2_x + $bank_width + $channel}] $row_y R0

# packet buffers below the row on their own side, pins towards the centre
set buffer_width [expr {[[$txbuf_w getMaster] getWidth] / double($dbu)}]
set buffer_height [expr {[[$txbuf_w getMaster] getHeight] / double($dbu)}]
set buffer_y [expr {$row_y - $tx_gap - $buffer_height}]
put_macro $txbuf_w [expr {$core_left + $tx_inset}] $buffer_y MY
put_macro $txbuf_e [expr {$core_right - $tx_inset - $buffer_width}] $buffer_y R0

# Keep global placement out of the pair channels, so that the macro pins
# stay reachable. The blockages are soft, so repair buffers may still go in.
foreach {west east} [list $align_w0 $align_w1 $hist0 $hist1 $hist2 $hist3 $align_e0 $align_e1] {
  set box_west [$west getBBox]
  set box_east [$east getBBox]
  set blockage [odb::dbBlockage_create $block [$box_west xMax] [$box_west yMin] [$box_east xMin] [$box_east yMax]]
  $blockage setSoft
}

# every macro inside the core, on the grid, and clear of the others
set macros [list $align_w0 $align_w1 $hist0 $hist1 $hist2 $hist3 $align_e0 $align_e1 $txbuf_w $txbuf_e]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "Macro [$inst getName] is outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "Macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other == $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "Macros [$inst getName] and [$other getName] overlap"
    }
  }
}

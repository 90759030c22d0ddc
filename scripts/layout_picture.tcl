# Layout picture of the placed design

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# macros, pins and cell density, without the power grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# overlay the placement density when asked
if {[info exists ::env(DENSITY)] && [string is true -strict $::env(DENSITY)]} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement GridX 6
  gui::set_heatmap Placement GridY 6
}

set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width $::env(WIDTH) $::env(IMAGE)
puts "Wrote $::env(IMAGE)"
exit

# Broken copy of the placed design for the floorplan check

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# turn one history bank by 90 degrees
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp hist0 [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "Broken: [$inst getName] turned R90"
  }
}

# move a DFE pin from the south edge to the east edge
place_pin -pin_name dfe_valid -layer M4 -location [list [expr {[$die xMax] / double($dbu)}] 20.0] -force_to_die_boundary
puts "Broken: dfe_valid moved to the east edge"

write_db $::env(BROKEN)

# Netlist and placement of a database, as text for eco/eco_map.py

# ECO_IN: database; ECO_DUMP: output file. One line for each instance:
#   I name master x y dont_touch
# then one line for each of its signal pins:
#   P pin direction net
# Coordinates are the instance's location in database units.
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set out [open $::env(ECO_DUMP) w]
puts $out "U [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $out "I [$inst getName] [$master getName] $x $y [$inst isDoNotTouch]"
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type == "POWER" || $type == "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set name [expr {$net == "NULL" ? "-" : [$net getName]}]
    puts $out "P [[$iterm getMTerm] getName] [$iterm getIoType] $name"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out "B [$bterm getName] [$bterm getIoType] [expr {$net == "NULL" ? "-" : [$net getName]}]"
}
close $out

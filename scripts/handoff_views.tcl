# Hand-off netlists, abstract and parasitics

set start [clock milliseconds]
proc progress {message} {
  puts [format "handoff: %s (%.1f s)" $message [expr {([clock milliseconds] - $::start) / 1000.0}]]
  set ::start [clock milliseconds]
}

read_db $::env(ODB)
set block [ord::get_db_block]
set design [$block getName]
set out $::env(HANDOFF_DIR)
progress "read $::env(ODB)"

# find physical-only masters
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    set type [$master getType]
    if {!$signals || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL CORE_FEEDTHROUGH} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}

# write netlists
# The netlist without supplies leaves out taps, fill and other cells with no
# logic, and the one with supplies keeps every instance of the layout.
write_verilog -remove_cells $physical $out/$design.v
progress "wrote $design.v without [llength $physical] physical-only masters"
write_verilog -include_pwr_gnd $out/${design}_pg.v
progress "wrote ${design}_pg.v"

# write abstract
# The block routes and straps every layer from M1 to M7 across the whole
# core, so each of them is obstructed in full and M8 and M9 stay free above it.
write_abstract_lef -bloat_occupied_layers $out/$design.lef
progress "wrote $design.lef"

# extract parasitics
set spef $out/$design.spef
file delete $spef
set routed 0
set signals 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr signals
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
}
puts "handoff: $routed of $signals signal nets are routed"
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  progress "extracted parasitics"
  write_spef $spef
  progress "wrote $design.spef"
} elseif {$::env(HANDOFF_DEV)} {
  puts "handoff: the database is not routed, so no SPEF is written"
} else {
  error "$::env(ODB) is not routed"
}

# Hand-off timing session

set start [clock milliseconds]
proc progress {message} {
  puts [format "handoff: %s (%.1f s)" $message [expr {([clock milliseconds] - $::start) / 1000.0}]]
  set ::start [clock milliseconds]
}

# read libraries
set corners $::env(CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $file
    }
  }
} else {
  foreach file $::env([string toupper $corners]_LIB_FILES) {
    read_liberty $file
  }
}
progress "read the libraries of $corners"

# read database
read_db $::env(ODB)
set design [[ord::get_db_block] getName]
set out $::env(HANDOFF_DIR)
progress "read $::env(ODB)"

# load parasitics
set spef $out/$design.spef
if {[file exists $spef] && [llength $corners] > 1} {
  # Read the SPEF once for each corner, because read_spef without -corner
  # annotates only the first one.
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  progress "read $design.spef for $corners"
} elseif {[file exists $spef]} {
  read_spef $spef
  progress "read $design.spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  progress "estimated placement parasitics, the database has no SPEF"
}

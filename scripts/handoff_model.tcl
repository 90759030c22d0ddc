# Hand-off timing model

source scripts/handoff_load.tcl
set corner $corners

# read functional constraints
# Read a copy without set_driving_cell, because write_timing_model adds the
# delay of the clock port's driving cell to every arc of the model.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set file [open constraints/func.sdc]
set lines [split [read $file] \n]
close $file
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\s}]
if {[lsearch -regexp $drivers {\\\s*$}] >= 0} {
  error "a set_driving_cell command in constraints/func.sdc runs over several lines"
}
set copy $::env(HANDOFF_WORK)/func_$corner.sdc
set file [open $copy w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $file
read_sdc $copy
progress "read constraints/func.sdc without its [llength $drivers] set_driving_cell line(s)"

# write model
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
progress "wrote ${design}_$corner.lib"

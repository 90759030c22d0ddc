# Hand-off constraints

source scripts/handoff_load.tcl

# read constraints
# Every clock is propagated, and the functional mode holds scan_en at 0 as
# sign-off does.
set mode $::env(MODE)
set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::SIGNOFF_MODE func
}
read_sdc constraints/$mode.sdc
progress "read constraints/$mode.sdc"

# write constraints with a title line
set sdc $out/${design}_$mode.sdc
write_sdc -no_timestamp $sdc.tmp
set file [open $sdc.tmp]
set body [read $file]
close $file
set file [open $sdc w]
puts $file "# $design $mode mode, written by scripts/handoff_sdc.tcl from constraints/$mode.sdc on [file tail $::env(ODB)]"
puts -nonewline $file $body
close $file
file delete $sdc.tmp
progress "wrote [file tail $sdc]"

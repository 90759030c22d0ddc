# Hand-off manifest

set out $::env(HANDOFF_DIR)
set design $::env(DESIGN)
set development $::env(HANDOFF_DEV)
set views [list $design.gds $design.lef $design.v ${design}_pg.v $design.spef \
  ${design}_slow.lib ${design}_fast.lib ${design}_func.sdc ${design}_shift.sdc]

# list views
set rows {}
set missing {}
foreach view $views {
  set path $out/$view
  if {[file exists $path] && [file size $path] > 0} {
    set md5 [lindex [exec md5sum $path] 0]
    lappend rows [format "%12d  %s  %s" [file size $path] $md5 $view]
  } elseif {$development && $view in [list $design.gds $design.spef]} {
    lappend rows [format "%12s  %-32s  %s" - "not written" $view]
  } else {
    lappend rows [format "%12s  %-32s  %s" - "MISSING OR EMPTY" $view]
    lappend missing $view
  }
}

# name the commit of the checkout that built the views; a checkout whose
# commit cannot be read stops the manifest
set repo $::env(REPO_DIR)
if {[catch {exec git -C $repo rev-parse HEAD} commit] || ![regexp {^[0-9a-f]{40}$} $commit]} {
  puts "handoff: FAILED, the commit of $repo could not be read: $commit"
  exit 1
}
if {[catch {exec git -C $repo status --porcelain --untracked-files=no} changes]} {
  puts "handoff: FAILED, the state of the checkout $repo could not be read: $changes"
  exit 1
}
set changed {}
foreach line [split $changes \n] {
  if {[string trim $line] ne ""} {lappend changed [string range $line 3 end]}
}
if {![llength $changed]} {
  set source "Built from commit $commit, with no uncommitted change to tracked files."
} else {
  set source "Built from commit $commit, with uncommitted changes to [llength $changed] tracked file(s): [join $changed {, }]."
}

# explain sources
set notes [list $source]
lappend notes "Every view except the GDS was written from $::env(ODB) by mk/handoff.mk and the scripts/handoff_*.tcl scripts."
if {[file exists $out/$design.gds]} {
  lappend notes "The GDS is a copy of $::env(GDS). The platform has no layout for the fakeram SRAMs, so their cells in it are empty."
} else {
  lappend notes "No GDS was copied, because $::env(GDS) does not exist."
}
if {[file exists $out/$design.spef]} {
  lappend notes "The SPEF comes from extract_parasitics with the rule file of the platform, which has one process corner, so the same SPEF serves the slow and the fast corner. Every timing view read it."
} else {
  lappend notes "The database is not routed, so no SPEF was written and every timing session used estimate_parasitics -placement instead."
}
lappend notes "The GDS and the SPEF carry the date of the last commit that changed a build input (scripts/handoff_dates.py), not the time of writing, so that two builds of one commit give the same checksums."
lappend notes "The LEF abstract obstructs each occupied layer (M1 to M7) over the whole block (write_abstract_lef -bloat_occupied_layers), so routing above the block uses M8 and M9."
lappend notes "$design.v leaves out physical-only cells such as taps and fill, and ${design}_pg.v keeps every instance with its supply pins."
lappend notes "Each Liberty model was written in a session with its own corner alone, slow from the SS cells and fast from the FF cells. The SRAMs have a typical view only, which both corners use. The models come from constraints/func.sdc with propagated clocks and scan_en held at 0, read without set_driving_cell, so no arc contains the delay of an input driver."
lappend notes "The SDC files were written with write_sdc from constraints/func.sdc (scan_en held at 0) and constraints/shift.sdc, read with propagated clocks and both corners loaded, as in the flow. Port delays refer to the register clock pin that was nearest the mean clock arrival. The SRAM derates name the libraries of both corners, and a session that loads no fakeram_*_fast library warns once for each such line."

# write and print manifest
set text "$design hand-off views\n\n"
append text [format "%12s  %-32s  %s\n" bytes md5 file]
append text [join $rows \n]\n\n
foreach note $notes {
  append text $note\n
}
set file [open $out/manifest.txt w]
puts -nonewline $file $text
close $file
puts -nonewline $text
if {[llength $missing]} {
  puts "handoff: FAILED, missing or empty: [join $missing {, }]"
  exit 1
}
puts "handoff: [llength $views] views listed in $out/manifest.txt"

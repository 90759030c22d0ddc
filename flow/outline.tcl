# Core outline

set margin 2.16

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# sum cell and macro area, counting each plain flop as its scan twin
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regsub {^DFF([HL])QN(x[0-9])} $name {SDF\1\2} twin]} {
    set twin_master [$db findMaster $twin]
    set twin_area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
    set area $twin_area
    incr flops
  }
  set scan_area [expr {$scan_area + $area}]
}

# The outline was fixed at RTL freeze from the frozen netlist, 17,740.8 um2
# of cells with scan and 14,348.0 um2 of macros at 53%. Later netlists are
# reported against it.
set width 280.584
set height 216.000
set core_area [expr {$width * $height}]

puts "Outline"
puts [format "  standard cells as synthesised  %10.1f um2" $cell_area]
puts [format "  with %d flops as scan flops    %10.1f um2" $flops $scan_area]
puts [format "  macros                         %10.1f um2" $macro_area]
puts [format "  core %.3f x %.3f um, fixed at RTL freeze (aspect %.3f, utilisation %.2f%%)" $width $height \
  [expr {$width / $height}] [expr {100.0 * ($scan_area + $macro_area) / $core_area}]]

set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set out [open $::env(OUTLINE_FILE) w]
puts $out "export DIE_AREA = 0 0 $die_width $die_height"
puts $out "export CORE_AREA = $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]"
close $out
puts "Wrote $::env(OUTLINE_FILE)"

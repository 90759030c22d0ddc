# Connection changes for the ECO routing trial

read_db $::env(TRIAL_IN)
set block [ord::get_db_block]
set die [$block getDieArea]

# A net that may be moved is an ordinary signal net with wires and without
# a non-default rule, so that the trial reroutes only plain signal wiring
proc movable {net} {
  if {$net == "NULL" || [$net isSpecial] || [$net getSigType] != "SIGNAL"} {
    return 0
  }
  return [expr {[$net getWire] != "NULL" && [$net getNonDefaultRule] == "NULL"}]
}

# Damage a routed copy instead, for the check's negative case: delete the
# wire of the held net closest to the die's centre
if {[info exists ::env(TRIAL_DAMAGE)]} {
  set held {}
  set file [open $::env(TRIAL_NETS)]
  set changed [split [string trim [read $file]] "\n"]
  close $file
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set best ""
  foreach net [$block getNets] {
    if {![movable $net] || [$net getName] in $changed} continue
    set iterms [$net getITerms]
    if {$iterms == {}} continue
    lassign [[[lindex $iterms 0] getInst] getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  puts "trial: deleting the wire of held net [$best getName]"
  odb::dbWire_destroy [$best getWire]
  write_db $::env(TRIAL_OUT)
  puts "trial: wrote $::env(TRIAL_OUT)"
  exit
}

# Pick two-input gates near nine points spread over the die
set kinds {NAND2x1_* NOR2x1_* AND2x2_*}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach kind $kinds {
    if {![string match $kind $master]} continue
    set net_a [[$inst findITerm A] getNet]
    set net_b [[$inst findITerm B] getNet]
    if {[movable $net_a] && [movable $net_b] && $net_a != $net_b} {
      lappend gates [list $inst $kind]
    }
  }
}
puts "trial: [llength $gates] candidate gates"

set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set chosen {}
set index 0
foreach fy {0.17 0.5 0.83} {
  foreach fx {0.17 0.5 0.83} {
    set kind [lindex $kinds [expr {$index % [llength $kinds]}]]
    incr index
    set target_x [expr {[$die xMin] + $fx * $width}]
    set target_y [expr {[$die yMin] + $fy * $height}]
    set best ""
    foreach gate $gates {
      lassign $gate inst gate_kind
      if {$gate_kind != $kind || $inst in $chosen} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best == "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend chosen $best
  }
}

# Swap the nets on the inputs of each chosen gate. The gates are symmetric,
# so the function stays the same while both nets need new wiring.
set changed {}
foreach inst $chosen {
  set pin_a [$inst findITerm A]
  set pin_b [$inst findITerm B]
  set net_a [$pin_a getNet]
  set net_b [$pin_b getNet]
  $pin_a disconnect
  $pin_b disconnect
  $pin_a connect $net_b
  $pin_b connect $net_a
  lappend changed [$net_a getName] [$net_b getName]
  lassign [$inst getLocation] x y
  puts [format "trial: swapped A and B of %s (%s) at (%.2f, %.2f) um: %s, %s" \
    [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [$net_a getName] [$net_b getName]]
}

# Move one load of a fanout buffer from the buffer's output to its input.
# The buffer does not invert, so the logic is kept. Placement repair's
# buffers are taken, not hold buffers, because a hold path would lose delay.
# The load closest to its buffer on the die is moved, so that the input net
# has only a short way to go.
set best ""
foreach buffer [$block getInsts] {
  if {![string match BUFx* [[$buffer getMaster] getName]]} continue
  if {![string match place* [$buffer getName]]} continue
  set net_in [[$buffer findITerm A] getNet]
  set net_out [[$buffer findITerm Y] getNet]
  if {![movable $net_in] || ![movable $net_out]} continue
  if {[$net_in getName] in $changed || [$net_out getName] in $changed} continue
  if {[llength [$net_out getITerms]] < 3} continue
  lassign [$buffer getLocation] buffer_x buffer_y
  foreach iterm [$net_out getITerms] {
    set inst [$iterm getInst]
    if {$inst == $buffer || ![$iterm isInputSignal]} continue
    if {[[$inst getMaster] isSequential] || $inst in $chosen} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $iterm
      set best_buffer $buffer
      set best_distance $distance
    }
  }
}
set buffer $best_buffer
set net_in [[$buffer findITerm A] getNet]
set net_out [[$buffer findITerm Y] getNet]
$best disconnect
$best connect $net_in
lappend changed [$net_in getName] [$net_out getName]
lassign [$buffer getLocation] x y
puts [format "trial: moved %s/%s from %s to %s, the input of buffer %s at (%.2f, %.2f) um, %.2f um away" \
  [[$best getInst] getName] [[$best getMTerm] getName] [$net_out getName] \
  [$net_in getName] [$buffer getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
  [expr {$best_distance / 1000.0}]]

# Write the changed database and the net list
set changed [lsort -unique $changed]
set file [open $::env(TRIAL_NETS) w]
puts $file [join $changed "\n"]
close $file
write_db $::env(TRIAL_OUT)
puts "trial: [llength $chosen] gates swapped, 1 load moved, [llength $changed] nets changed"
puts "trial: wrote $::env(TRIAL_OUT) and $::env(TRIAL_NETS)"

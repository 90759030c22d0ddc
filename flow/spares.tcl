# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set scan_enable [[$block findBTerm scan_en] getNet]

# gates of one group: kind, cell, count
set group_cells {
  inv   INVx1_ASAP7_75t_L    3
  nand2 NAND2x1_ASAP7_75t_L  2
  nor2  NOR2x1_ASAP7_75t_L   2
  aoi21 AOI21x1_ASAP7_75t_L  1
  oai21 OAI21x1_ASAP7_75t_L  1
  aoi22 AOI22x1_ASAP7_75t_L  3
  oai22 OAI22x1_ASAP7_75t_L  3
  xor2  XOR2x1_ASAP7_75t_L   1
  buf   BUFx2_ASAP7_75t_L    1
  buf   BUFx4f_ASAP7_75t_L   1
  buf   BUFx4f_ASAP7_75t_SL  1
  tiehi TIEHIx1_ASAP7_75t_L  1
  tielo TIELOx1_ASAP7_75t_L  1
}
set flop_cell SDFHx1_ASAP7_75t_L
set tie_cell TIELOx1_ASAP7_75t_L
set pins_per_tie 16

set pitch [expr {30 * $dbu}]
set keepout [expr {4 * $dbu}]
set gate_reach [expr {25 * $dbu}]
set flop_reach [expr {25 * $dbu}]
set flop_near [expr {15 * $dbu}]
set control_units {u_prot u_replay u_align_e u_align_w u_comb_e u_comb_w u_reg_ring u_rx_e u_rx_w u_tx_e u_tx_w}

# macro boxes with their keep-out
set ::spare_limits [list [expr {[$core xMin] + $keepout}] [expr {[$core yMin] + $keepout}] \
  [expr {[$core xMax] - $keepout}] [expr {[$core yMax] - $keepout}]]
set ::spare_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::spare_macros [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
    [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}

proc free_point {x y} {
  lassign $::spare_limits x_min y_min x_max y_max
  if {$x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max} { return 0 }
  foreach box $::spare_macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
  }
  return 1
}

# scan flops by clock net, synchroniser and reset stages left out
set flops_by_clock [dict create]
set flops_by_unit [dict create]
set control_by_clock [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDF* [$master getName]]} continue
  set name [$inst getName]
  if {[string match *sync* $name]} continue
  lassign [$inst getLocation] x y
  dict lappend flops_by_clock [[[$inst findITerm CLK] getNet] getName] [list $x $y]
  set unit [lindex [split $name .] 0]
  dict lappend flops_by_unit $unit [list $x $y]
  if {$unit in $control_units} {
    dict lappend control_by_clock [[[$inst findITerm CLK] getNet] getName] [list $x $y]
  }
}

# Place groups on a grid over the rows. Then, while a control unit's flop is
# farther than the reach from every group, put a group on that flop.
set sites {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[free_point $x $y]} {
      lappend sites [list $x $y]
    }
  }
}
set grid_sites [llength $sites]

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest_of {point places} {
  set best [expr {1 << 30}]
  foreach place $places {
    set best [expr {min($best, [distance $point $place])}]
  }
  return $best
}

set control_flops {}
foreach unit $control_units {
  if {![dict exists $flops_by_unit $unit]} {
    error "Spares: no flops in $unit"
  }
  lappend control_flops {*}[dict get $flops_by_unit $unit]
}
set gaps [lmap point $control_flops {
  nearest_of $point $sites
}]
while 1 {
  set worst [tcl::mathfunc::max {*}$gaps]
  if {$worst <= $gate_reach} break
  set site [lindex $control_flops [lsearch -exact $gaps $worst]]
  lappend sites $site
  set gaps [lmap point $control_flops gap $gaps {expr {min($gap, [distance $point $site])}}]
}
puts "Spares: [llength $sites] groups, $grid_sites on the grid and [expr {[llength $sites] - $grid_sites}] on control flops"

# clocks whose flops lie within reach of each group
set group_clocks [dict create]
set index 0
foreach site $sites {
  dict set group_clocks $index {}
  dict for {clock points} $flops_by_clock {
    foreach point $points {
      if {[distance $point $site] <= $flop_near} {
        dict lappend group_clocks $index $clock
        break
      }
    }
  }
  incr index
}

# While a control flop is farther than the reach from every spare flop of
# its clock, give the group nearest to it one.
dict for {clock points} $control_by_clock {
  set holders {}
  dict for {index clocks} $group_clocks {
    if {$clock in $clocks} {
      lappend holders [lindex $sites $index]
    }
  }
  set gaps [lmap point $points {nearest_of $point $holders}]
  while 1 {
    set worst [tcl::mathfunc::max {*}$gaps]
    if {$worst <= $flop_reach} break
    set far [lindex $points [lsearch -exact $gaps $worst]]
    set best [expr {1 << 30}]
    set index 0
    foreach site $sites {
      if {$clock ni [dict get $group_clocks $index] && [distance $far $site] < $best} {
        set best [distance $far $site]
        set chosen $index
      }
      incr index
    }
    dict lappend group_clocks $chosen $clock
    set site [lindex $sites $chosen]
    set gaps [lmap point $points gap $gaps {expr {min($gap, [distance $point $site])}}]
  }
}

# Create each group's cells at its site, inputs on tie cells of its own.
# Spare gates and ties are dont_touch, so repair leaves them alone. Spare
# flops are not, because a dont_touch sink stops the clock tree builder;
# they join their clock's tree and scan chain like any other flop.
proc new_inst {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "Spares: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set made [dict create]
set index 0
foreach site $sites {
  lassign $site x y
  set inputs {}
  set untouched {}
  set count [dict create]
  foreach {kind master number} $group_cells {
    for {set copy 0} {$copy < $number} {incr copy} {
      dict incr count $kind
      set inst [new_inst $master spare_${index}_${kind}_[dict get $count $kind] $x $y]
      lappend untouched $inst
      dict incr made $kind
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }
  foreach clock [dict get $group_clocks $index] {
    regsub -all {[^A-Za-z0-9]} $clock _ label
    set inst [new_inst $flop_cell spare_${index}_flop_$label $x $y]
    [$inst findITerm CLK] connect [$block findNet $clock]
    [$inst findITerm SE] connect $scan_enable
    lappend inputs [$inst findITerm D]
    dict incr made flop
  }

  # tie the inputs, a tie cell for each few pins
  for {set first 0} {$first < [llength $inputs]} {incr first $pins_per_tie} {
    set tie [new_inst $tie_cell spare_${index}_tie_[expr {$first / $pins_per_tie}] $x $y]
    lappend untouched $tie
    set net [odb::dbNet_create $block spare_${index}_tied_[expr {$first / $pins_per_tie}]]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $pins_per_tie - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
  incr index
}
puts "Spares: [join [lmap {kind number} $made {format "%s %d" $kind $number}] {, }]"

# Metal-only ECO routing of changed nets

# The router has no mode that keeps other wires in place: on the whole
# database it moves neighbours and clock wires. Every other net is therefore
# turned into a special net whose routed shapes are fixed special wires, in
# a session read from DEF, because the same session read from the .odb
# crashes. Each stage is its own OpenROAD session, run by
# eco/eco_route.sh.
set stage $::env(ECO_STAGE)
set work $::env(ECO_WORK)
set_thread_count 4

proc say {text} {
  puts "eco_route $::stage: $text"
  flush stdout
}

set file [open $::env(ECO_NETS)]
set changed [lsort -unique [regexp -all -inline {\S+} [read $file]]]
close $file
say "[llength $changed] changed nets in $::env(ECO_NETS)"

# Routed shapes of a wire, in the order of the wire's encoding. A segment or
# patch is {layer x1 y1 x2 y2} and a via is {via x y}. The path iterator
# skips the router's patches (RECT), and the decoder cannot return their
# offsets from Tcl, so those are read from the raw wire data, where each is
# the opcode 0x0e and three operands. Patches are written at the end of a
# wire, so the raw data is searched from the end.
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]

proc wire_rects {wire} {
  set anchors {}
  $::decoder begin $wire
  while {[set op [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      set layer [[$::decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$::decoder getPoint] 0 1]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend anchors [list $layer {*}$point]
    }
  }
  if {$anchors == {}} {
    return {}
  }
  set offsets {}
  for {set index [expr {[$wire length] - 1}]} {$index >= 0 && [llength $offsets] < [llength $anchors]} {incr index -1} {
    if {([$wire getOpcode $index] & 0x1f) == 0x0e} {
      set offsets [linsert $offsets 0 [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
    }
  }
  set rects {}
  foreach anchor $anchors offset $offsets {
    lassign $anchor layer x y
    lassign $offset x1 y1 x2 y2
    lappend rects [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $rects
}

proc wire_shapes {wire} {
  set shapes {}
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::wire_path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        set point [$::path_shape cget -point]
        lappend shapes [list [$via getName] [$point x] [$point y]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [concat $shapes [wire_rects $wire]]
}

# Every shape of a net, special wires included, as one list
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire != "NULL"} {
    lappend shapes {*}[wire_shapes $wire]
  }
  foreach swire [$net getSWires] {
    lappend shapes [$swire getWireType]
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        set name [$via getName]
      } else {
        set name [[$box getTechLayer] getName]
      }
      lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
    }
  }
  return $shapes
}

# Union and find over the box indices of one net, in the list parent
proc find_box {index} {
  upvar parent parent
  while {[lindex $parent $index] != $index} {
    set index [lindex $parent $index]
  }
  return $index
}

proc union_boxes {first second} {
  upvar parent parent
  set first [find_box $first]
  set second [find_box $second]
  if {$first != $second} {
    lset parent $second $first
  }
}

if {$stage == "def"} {
  # Check the net list against the input
  read_db $::env(ECO_IN)
  set block [ord::get_db_block]
  foreach name $changed {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      error "changed net $name is not in $::env(ECO_IN)"
    }
    if {[$net isSpecial] || [$net getSigType] != "SIGNAL"} {
      error "changed net $name is not an ordinary signal net"
    }
  }

  # Write the input as DEF
  write_def $work/eco_in.def
  say "wrote $work/eco_in.def"

} elseif {$stage == "route"} {
  # Read the DEF with the flow's LEFs
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach lef {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef} {
    read_lef $lef_dir/$lef
  }
  read_def $work/eco_in.def
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  say "read [llength [$block getNets]] nets, [llength [$block getTrackGrids]] track grids from the DEF"

  # Hold every other net as special wires and clear the changed nets
  set vias [dict create]
  foreach via [$tech getVias] {
    dict set vias [$via getName] $via
  }
  foreach via [$block getVias] {
    dict set vias [$via getName] $via
  }
  set held 0
  set held_shapes 0
  set start [clock seconds]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getName] in $changed} {
      if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
      }
      continue
    }
    if {[$net isSpecial]} continue
    if {$wire != "NULL"} {
      set swire [odb::dbSWire_create $net FIXED]
      foreach shape [wire_shapes $wire] {
        if {[llength $shape] == 3} {
          lassign $shape name x y
          odb::dbSBox_create $swire [dict get $vias $name] $x $y NONE
        } else {
          lassign $shape name x1 y1 x2 y2
          odb::dbSBox_create $swire [$tech findLayer $name] $x1 $y1 $x2 $y2 NONE
        }
        incr held_shapes
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
    if {$held % 20000 == 0} {
      say "$held nets held, $held_shapes shapes, [expr {[clock seconds] - $start}] s"
    }
  }
  set routed [llength [lmap net [$block getNets] {if {[$net isSpecial]} continue; set net}]]
  say "$held nets held with $held_shapes shapes as special wires, $routed nets left to route"
  if {$routed != [llength $changed]} {
    error "$routed nets left to route, [llength $changed] expected"
  }

  # Route the changed nets on M2 to M4 with the platform's adjustment
  set_routing_layers -signal M2-M4
  set_global_routing_layer_adjustment M2-M4 0.25
  say "global route"
  global_route -verbose
  say "detailed route"
  detailed_route -or_seed 7 -droute_end_iter 64 -verbose 1 -output_drc $work/route_drc.rpt
  set violations [drt::detailed_route_num_drvs]
  say "router left $violations violations"

  # Save the new wiring as wire operations, with its shapes for the check
  set file [open $work/route_wires.tcl w]
  set shape_file [open $work/route_shapes.tcl w]
  puts $file "set violations $violations"
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire == "NULL"} {
      error "changed net $name has no wiring after routing"
    }
    set ops {}
    set rects [wire_rects $wire]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH} {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } elseif {$op == $odb::dbWireDecoder_POINT} {
        set point [lrange [$decoder getPoint] 0 1]
        lappend ops [list point {*}$point]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
        lappend ops [list point {*}[$decoder getPoint_ext]]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        lappend ops [list tech_via [[$decoder getTechVia] getName]]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        lappend ops [list via [[$decoder getVia] getName]]
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        set rects [lassign $rects rect]
        lassign $point x y
        lassign $rect - x1 y1 x2 y2
        lappend ops [list rect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]]
      } else {
        error "net $name: wire opcode $op is not handled"
      }
    }
    puts $file [list dict set wires $name $ops]
    puts $shape_file [list dict set routed_shapes $name [wire_shapes $wire]]
  }
  close $file
  close $shape_file
  say "wrote $work/route_wires.tcl"

} elseif {$stage == "splice"} {
  read_db $::env(ECO_IN)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set wires [dict create]
  source $work/route_wires.tcl

  # Replace the changed nets' wires
  set encoder [odb::dbWireEncoder]
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    foreach op [dict get $wires $name] {
      set args [lassign $op kind]
      switch $kind {
        path {
          lassign $args layer type
          $encoder newPath [$tech findLayer $layer] $type
        }
        point {
          $encoder addPoint {*}$args
        }
        tech_via {
          $encoder addTechVia [$tech findVia $args]
        }
        via {
          set via [$block findVia $args]
          if {$via == "NULL"} {
            error "net $name: via $args of the routing session is not in $::env(ECO_IN)"
          }
          $encoder addVia $via
        }
        rect {
          $encoder addRect {*}$args
        }
      }
    }
    $encoder end
    say "$name: [llength [dict get $wires $name]] wire operations spliced"
  }
  write_db $::env(ECO_OUT)
  say "wrote $::env(ECO_OUT)"

} elseif {$stage == "check"} {
  # Read both databases side by side
  set input_db [odb::dbDatabase_create]
  odb::read_db $input_db $::env(ECO_IN)
  set output_db [odb::dbDatabase_create]
  odb::read_db $output_db $::env(ECO_OUT)
  set input_block [[$input_db getChip] getBlock]
  set output_block [[$output_db getChip] getBlock]
  set tech [$output_db getTech]

  # Compare every other net's shapes
  set compared 0
  set shapes 0
  set differ {}
  set input_names {}
  foreach net [$input_block getNets] {
    set name [$net getName]
    lappend input_names $name
    if {$name in $changed} continue
    set output_net [$output_block findNet $name]
    set before [net_shapes $net]
    if {$output_net == "NULL" || [net_shapes $output_net] != $before} {
      lappend differ $name
    }
    incr compared
    incr shapes [llength $before]
    if {$compared % 20000 == 0} {
      say "$compared nets compared"
    }
  }
  set output_names [lmap net [$output_block getNets] {$net getName}]
  if {[lsort $input_names] != [lsort $output_names]} {
    lappend differ "(the net lists differ)"
  }
  say "$compared other nets compared, $shapes shapes, [llength $differ] differ"
  if {$differ != {}} {
    error "other nets' wiring changed: [lrange $differ 0 9]"
  }

  # Check the changed nets' layers, their pins' connection and that they
  # equal the routing session's wires. M1 may only be used on a pin of the
  # net. Shapes on one layer that overlap or abut are joined, and so are the
  # layers of one via and the shapes of one pin.
  set routed_shapes [dict create]
  source $work/route_shapes.tcl
  set faults {}
  foreach name $changed {
    set net [$output_block findNet $name]
    set wire [$net getWire]
    if {$wire == "NULL"} {
      lappend faults "$name has no wire"
      continue
    }
    set boxes {}
    set groups {}
    set pins {}
    foreach iterm [$net getITerms] {
      set group {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend group [llength $boxes]
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
      lappend groups $group
      lappend pins [lindex $group 0]
    }
    foreach bterm [$net getBTerms] {
      set group {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend group [llength $boxes]
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend groups $group
      lappend pins [lindex $group 0]
    }
    set pin_boxes [llength $boxes]

    set net_shapes [wire_shapes $wire]
    if {$net_shapes != [dict get $routed_shapes $name]} {
      lappend faults "$name differs from the routing session's wire"
    }
    foreach shape $net_shapes {
      set group {}
      if {[llength $shape] == 3} {
        lassign $shape via_name x y
        set via [$tech findVia $via_name]
        if {$via == "NULL"} {
          lappend faults "$name uses via $via_name, which is not a technology via"
          continue
        }
        foreach box [$via getBoxes] {
          lappend group [llength $boxes]
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
            [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend group [llength $boxes]
        lappend boxes $shape
      }
      lappend groups $group
    }

    # Judge the layers
    for {set index $pin_boxes} {$index < [llength $boxes]} {incr index} {
      lassign [lindex $boxes $index] layer x1 y1 x2 y2
      if {$layer ni {M1 V1 M2 V2 M3 V3 M4}} {
        lappend faults "$name has a shape on $layer at ($x1 $y1 $x2 $y2)"
      } elseif {$layer == "M1"} {
        set on_pin 0
        for {set pin 0} {$pin < $pin_boxes} {incr pin} {
          lassign [lindex $boxes $pin] pin_layer px1 py1 px2 py2
          if {$pin_layer == "M1" && $x1 <= $px2 && $x2 >= $px1 && $y1 <= $py2 && $y2 >= $py1} {
            set on_pin 1
            break
          }
        }
        if {!$on_pin} {
          lappend faults "$name has M1 off its pins at ($x1 $y1 $x2 $y2)"
        }
      }
    }

    # Join touching boxes and see that every pin lands in one part
    set parent [lsearch -all [lrepeat [llength $boxes] x] x]
    foreach group $groups {
      foreach index [lrange $group 1 end] {
        union_boxes [lindex $group 0] $index
      }
    }
    for {set first 0} {$first < [llength $boxes]} {incr first} {
      lassign [lindex $boxes $first] layer x1 y1 x2 y2
      for {set second [expr {$first + 1}]} {$second < [llength $boxes]} {incr second} {
        lassign [lindex $boxes $second] other ox1 oy1 ox2 oy2
        if {$other == $layer && $x1 <= $ox2 && $x2 >= $ox1 && $y1 <= $oy2 && $y2 >= $oy1} {
          union_boxes $first $second
        }
      }
    }
    set parts [lsort -unique [lmap pin $pins {find_box $pin}]]
    if {[llength $parts] != 1} {
      lappend faults "$name leaves its [llength $pins] pins in [llength $parts] parts"
    }
    say "$name: [llength $net_shapes] shapes, [llength $pins] pins joined"
  }
  if {$faults != {}} {
    error "changed nets: [lrange $faults 0 9]"
  }
  say "changed nets use only M1 to M4 and V1 to V3, M1 only on their pins, and join their pins"

  # Report the router's violations
  source $work/route_wires.tcl
  say "router's violations: $violations"
  if {$violations != 0} {
    error "the router left $violations violations"
  }
  say "passed"

} else {
  error "unknown ECO_STAGE $stage"
}

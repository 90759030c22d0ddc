# Core clock trunk and regional gates

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx12f_ASAP7_75t_SL
set tap_gate AND2x6_ASAP7_75t_SL
set gate_master ICGx4_ASAP7_75t_SL
set gates {u_cg_east.u_icg u_cg_west.u_icg u_cg_align.u_icg u_cg_replay.u_icg}

# Estimate clock wires on M5, where the trees are routed, instead of the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the nets, so that the tree builder makes no
# separate macro tree, which clocked them up to 170 ps before the flops. They
# go on the nearest leaf of their region's tree after it is built.
set ::trunk_macros {}
set region_roots [list [[$block findBTerm core_clk] getNet] clk_tap_ungated]
foreach name $gates {
  lappend region_roots [[[$block findInst $name] findITerm GCLK] getNet] $name
}
foreach port {east_rx_clk west_rx_clk ring_tx_clk reg_clk} {
  set net [[$block findBTerm $port] getNet]
  lappend region_roots $net $port
}
foreach {net root} $region_roots {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend ::trunk_macros [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $root]
      $iterm disconnect
    }
  }
}
puts "Clock pins of [llength $::trunk_macros] SRAMs taken off their nets"

# Drive each region from a stronger, faster gate than the RTL's
foreach name $gates {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $gate_master]
}

# Split the ungated sinks off the port net behind a tap buffer
set port_net [[$block findBTerm core_clk] getNet]
set gate_pins {}
set ungated_iterms {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] in $gates} {
    lappend gate_pins [$inst getName]/[[$iterm getMTerm] getName]
  } else {
    lappend ungated_iterms $iterm
  }
}
if {[llength $gate_pins] != 4} {
  error "core_clk reaches [llength $gate_pins] of the four regional gates"
}

# Put the taps at the centre line, level with the centre of the core
# domain's sinks
set sum_y 0.0
set count 0
set region_nets [list $port_net]
foreach name $gates {
  lappend region_nets [[[$block findInst $name] findITerm GCLK] getNet]
}
foreach net $region_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [$inst getName] in $gates} continue
    lassign [$inst getLocation] x y
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
set tap_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set tap_y [expr {round($sum_y / $count / $dbu)}]
puts [format "Clock taps at %.1f %.1f um, centre of %d core sinks" $tap_x $tap_y $count]

# The tree builder skips a net that a buffer already drives, so the ungated
# tap is an AND gate with one input tied high, close to a gate's delay.
set db [ord::get_db]
set ungated_tap [odb::dbInst_create $block [$db findMaster $tap_gate] clk_tap_ungated]
set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] clk_tap_ungated_tie]
set tie_net [odb::dbNet_create $block clk_tap_ungated_high]
set ungated_net [odb::dbNet_create $block core_clk_ungated]
$ungated_net setSigType CLOCK
[$tie findITerm H] connect $tie_net
[$ungated_tap findITerm B] connect $tie_net
[$ungated_tap findITerm Y] connect $ungated_net
foreach iterm $ungated_iterms {
  $iterm disconnect
  $iterm connect $ungated_net
}
[$ungated_tap findITerm A] connect $port_net
$ungated_tap setLocation [expr {round($tap_x * $dbu)}] [expr {round(($tap_y - 4.0) * $dbu)}]
$ungated_tap setPlacementStatus PLACED
$tie setLocation [expr {round(($tap_x + 2.0) * $dbu)}] [expr {round(($tap_y - 4.0) * $dbu)}]
$tie setPlacementStatus PLACED
global_connect

# Move the gates next to the taps, on both sides of the centre line
set offsets {{4.0 2.0} {-4.0 2.0} {4.0 -2.0} {-4.0 -2.0}}
foreach name $gates offset $offsets {
  set inst [$block findInst $name]
  lassign $offset dx dy
  $inst setLocation [expr {round(($tap_x + $dx) * $dbu)}] [expr {round(($tap_y + $dy) * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Buffer the trunk at the south edge. One buffer drives the 90 um of trunk
# and the five taps, which saved a stage of about 30 ps against a second
# buffer at the taps.
set tap_pins [concat $gate_pins [$ungated_tap getName]/A]
set root_y [expr {[$core yMin] / double($dbu) + 3.0}]
insert_buffer -buffer_cell $trunk_buffer -net core_clk -load_pins $tap_pins \
  -location [list $tap_x $root_y] -buffer_name clk_trunk_root -net_name core_clk_trunk

# Build a tree below each tap and in the other four domains only
set tree_nets [list [[$ungated_tap findITerm Y] getNet]]
foreach name $gates {
  lappend tree_nets [[[$block findInst $name] findITerm GCLK] getNet]
}
foreach port {east_rx_clk west_rx_clk ring_tx_clk reg_clk} {
  lappend tree_nets [[$block findBTerm $port] getNet]
}
set tree_names {}
foreach net $tree_nets {
  lappend tree_names [$net getName]
}
puts "Clock trees below: $tree_names"
# Clusters of up to 30 sinks within 40 um take one level off the trees. On
# the first full pass's placement they cut the latest ungated flop from
# 355.7 to 341.3 ps and the tree cells from 2,669 to 1,026, with the
# widest region spread at 47 ps (estimated, SS).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
  -buf_list $tap_buffer -root_buf $tap_buffer -clk_nets $tree_names]

# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for its scan twin, keeping its name, place and nets.
# The reset synchronisers use flops with an asynchronous reset, which have
# no twin and stay out of the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regsub {^DFF([HL])QN(x[0-9])} $name {SDF\1\2} twin_name]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
      lappend kept "[$inst getName] ($name)"
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin == "NULL"} {
    error "No scan twin $twin_name for [$inst getName]"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr swapped
}

puts "Scan: $swapped flops swapped for scan flops"
foreach flop $kept {
  puts "Scan: not in a chain: $flop"
}

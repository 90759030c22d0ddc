# Broken copy of a scan-stitched design for the scan shift simulation

read_db $::env(ODB)
set block [ord::get_db_block]
set chain $::env(BROKEN_CHAIN)
set positions $::env(BROKEN_POSITIONS)

# find the two flops in the chain list
set flops [dict create]
set file [open $::env(CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^(\d+) \S+ (\d+) (.*)$} $line -> index position name] && $index == $chain && $position in $positions} {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      error "No instance $name in the database"
    }
    dict set flops $position $inst
  }
}
close $file
if {[dict size $flops] != 2} {
  error "Chain $chain has no flops at positions $positions"
}

# swap their scan inputs
lassign [dict values $flops] first second
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
puts "Broken: chain $chain, scan inputs of positions [join $positions { and }] swapped ([$first getName], [$second getName])"

write_db $::env(BROKEN)

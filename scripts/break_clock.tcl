# Broken copy of the clock trunk for the clock report

read_db $::env(ODB)
set block [ord::get_db_block]
set gate $::env(BROKEN_GATE)

# Disconnect the gate's clock output
set inst [$block findInst $gate]
if {$inst == "NULL"} {
  error "No gate $gate in the database"
}
set output [$inst findITerm GCLK]
set net [$output getNet]
if {$net == "NULL"} {
  error "$gate/GCLK is already unconnected"
}
$output disconnect
puts "Broken: $gate/GCLK disconnected from [$net getName]"

write_db $::env(BROKEN)

# Net names apart from instance names

# Rename every net that has the name of an instance, because Verilog
# readers such as Yosys refuse a cell and a wire of one name. insert_buffer
# numbered the clock balance and SRAM clock buffers and their nets from one
# counter, so each pair shares a name.
read_db $::env(ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] != "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "net_names: $renamed nets renamed"
if {$renamed} {
  write_db $::env(ODB)
}

# unique names in the netlist
# A flop keeps its register's name (registers.tcl), and the inverter on its
# output drives the net of that name, so both would be written as one
# escaped identifier. Such nets take a suffix before the netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {[$block findNet ${name}_net] ne "NULL"} {
    error "net_names: ${name}_net is taken"
  }
  $net rename ${name}_net
  incr renamed
}
puts "net_names: $renamed nets renamed"

# Before the final netlist is written: no internal net may carry a port's name
# When flow/scripts/port_buffers.tcl put a buffer between a register and an output port whose net
# also fed logic, the register's net kept the port's name, and write_verilog then wrote it as the
# port's bit: the final netlist of runs/route_4.rst read "assign scan_out[0] = ..." beside a cell
# driving scan_out[0] itself, and sign-off's rtl check found a loop through each such scan_out
# and 18 registers whose next state differed (runs/signoff_3.rst). A net that carries the name of
# a port it is not connected to is renamed here; the layout does not change.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$bterm getNet] eq $net} continue
  set new_name "${name}_internal"
  regsub -all {[][]} $new_name _ new_name
  if {[$block findNet $new_name] ne "NULL"} {
    utl::error FLW 131 "port net names: $new_name exists already"
  }
  $net rename $new_name
  puts "port net names: net $name renamed $new_name"
  incr renamed
}
puts "port net names: $renamed nets renamed"

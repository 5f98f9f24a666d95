# Netlist view read back by the timer, linked against the libraries

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set cells [llength [get_cells *]]
set ports [llength [get_ports *]]
if {$cells == 0 || $ports == 0} {
  fail "$::env(NETLIST) links with $cells cells and $ports ports"
}
puts "Netlist $::env(NETLIST): $cells cells, $ports ports, [llength [get_nets *]] nets"

# Final netlist, without and with supply connections

read_db $::env(DATABASE)

# Fill, I/O fillers, corners and bond pads hold no logic and have no timing or simulation model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(SUPPLY_NETLIST)

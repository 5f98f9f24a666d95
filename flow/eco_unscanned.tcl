# The ECO's netlist for equivalence with the patched RTL, whose scan outputs are tied low: each
# scan-out mux's test input tied low again, without the bond pads, corners, fillers and fill cells.
# Repair has buffered the outputs, so the muxes are found from host_rdata[7:0] back through buffers,
# inverters and delay cells.

source [file join [file dirname [info script]] scan.tcl]

read_db $::env(DATABASE)

set block [ord::get_db_block]
set tie_low [[ord::get_db] findMaster sg13g2_tielo]
for {set i 0} {$i < 8} {incr i} {
  set driver [net_driver [pad_core_net host_rdata\[$i\]]]
  while {$driver != "NULL" && [regexp {^sg13g2_(buf|inv|dly)} [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver == "NULL"} {
    utl::error FLW 52 "host_rdata\[$i\] has no driver through buffers."
  }
  set mux [$driver getInst]
  set functional [functional_mux_input $mux]
  if {$functional == {}} {
    utl::error FLW 53 "[$mux getName] behind host_rdata\[$i\] is no test_mode mux."
  }
  set test_input [$mux findITerm [expr {$functional == "A0" ? "A1" : "A0"}]]
  set tie [odb::dbInst_create $block $tie_low scan_out_tie_$i]
  set low [odb::dbNet_create $block scan_out_low_$i]
  [$tie findITerm L_LO] connect $low
  $test_input disconnect
  $test_input connect $low
}
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*} $::env(OUTPUT)

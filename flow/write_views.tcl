# Placed design as DEF and Verilog, for the checks, equivalence and the early sign-off run

source [file join [file dirname [info script]] scan.tcl]

read_db $::env(RESULTS)/3_3_place_gp.odb
write_def $::env(PLACED).def
write_verilog $::env(PLACED).v

# For equivalence with the RTL, whose scan outputs are tied low: the same netlist with the
# scan-out muxes' inputs tied low again, so that test mode compares too, and without the
# bond pads, corners and fillers, which hold no logic
set block [ord::get_db_block]
set tie_low [[ord::get_db] findMaster sg13g2_tielo]
for {set i 0} {[scan_chain $i] != {}} {incr i} {
  set tail [[[lindex [scan_chain $i] end] findITerm Q] getNet]
  set mux [[net_driver [pad_core_net host_rdata\[$i\]]] getInst]
  set inputs {}
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] == $tail} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    utl::error FLW 50 "Chain $i reaches [llength $inputs] inputs of [$mux getName]."
  }
  set tie [odb::dbInst_create $block $tie_low scan_out_tie_$i]
  set low [odb::dbNet_create $block scan_out_low_$i]
  [$tie findITerm L_LO] connect $low
  [lindex $inputs 0] disconnect
  [lindex $inputs 0] connect $low
}
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $::env(PLACED).unscanned.v

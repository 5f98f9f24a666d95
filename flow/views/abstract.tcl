# Abstract of the chip: outline, a pin on the bond pad of every pad, and obstructions

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Bond wires land on the top metal
set top_layer [$tech findRoutingLayer [$tech getRoutingLayerCount]]

# The flow gives each signal port a short pin at its pad cell's inner edge, where the router joins it.
# The abstract takes the bond pad on the port's net instead, as the supply ports already have it.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bond_pads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] == "COVER"} {
      lappend bond_pads [$iterm getInst]
    }
  }
  if {[llength $bond_pads] != 1} {
    utl::error FLW 200 "Port [$bterm getName] reaches [llength $bond_pads] bond pads."
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set box [[lindex $bond_pads 0] getBBox]
  odb::dbBox_create $bpin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
}

write_abstract_lef $::env(LEF)

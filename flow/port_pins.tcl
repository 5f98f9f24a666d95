# Port pins on the pad cells' pad pins, on Metal5
# Signals stay on Metal1 to Metal5, so a port drawn on its bond pad (TopMetal2) would be a signal
# above that. The pad cell's pad pin carries the same 70 by 3 um shape on every metal from Metal2 up,
# and the port takes the Metal5 one, as a single shape.

set block [ord::get_db_block]
set port_layer [[ord::get_db_tech] findLayer Metal5]
set placed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pad_pin {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_IOPad* [$master getName]] && [[$iterm getMTerm] getName] == "pad"} {
      set pad_pin $iterm
    }
  }
  if {$pad_pin == {}} {
    utl::error FLW 6 "Port [$bterm getName] reaches no pad cell's pad pin."
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set box [$pad_pin getBBox]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
  incr placed
}
utl::info FLW 7 "$placed ports placed on their pad pins on [$port_layer getName]."

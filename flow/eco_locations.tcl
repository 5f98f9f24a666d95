# Instance centres of a routed database, in microns, for the ECO's choice among equal nets; names as the netlist writes them, without escapes.
# FREE_OUTPUT lists the spares that are still free: every input on a spare tie net and the output driving nothing.
# FROZEN_OUTPUT lists the signal nets with wires on any of FROZEN_LAYERS, which a patch must not reroute.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set channel [open $::env(OUTPUT) w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $channel [format "%s\t%.2f\t%.2f" [string map {\\ {}} [$inst getName]] [expr {([$box xMin] + [$box xMax]) / 2 * $scale}] \
    [expr {([$box yMin] + [$box yMax]) / 2 * $scale}]]
}
close $channel

proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] != "CLK"} {
      if {$net == "NULL" || ![string match spare_*_low* [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net != "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

set channel [open $::env(FREE_OUTPUT) w]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [free_spare $inst]} {
    puts $channel [string map {\\ {}} [$inst getName]]
  }
}
close $channel

set frozen_layers $::env(FROZEN_LAYERS)
set channel [open $::env(FROZEN_OUTPUT) w]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire == "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_ITERM || $op == $::odb::dbWireDecoder_BTERM || $op == $::odb::dbWireDecoder_RULE} {
      continue
    }
    if {[lsearch -exact $frozen_layers [[$decoder getLayer] getName]] >= 0} {
      puts $channel [string map {\\ {}} [$net getName]]
      break
    }
  }
}
close $channel

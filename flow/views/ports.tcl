# Ports of a netlist's top module, one bit a list entry of name and direction. Only the declarations
# ahead of the first wire are read, as write_verilog puts them.
proc netlist_ports {file} {
  set channel [open $file]
  set ports {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction high low name]} {
      continue
    }
    if {$high eq ""} {
      lappend ports [list $name $direction]
      continue
    }
    set step [expr {$high >= $low ? -1 : 1}]
    for {set bit $high} {$bit != $low + $step} {incr bit $step} {
      lappend ports [list "$name\[$bit\]" $direction]
    }
  }
  close $channel
  return $ports
}

# Sinks of a pad clock's tree: every load that is not one of its buffers, inverters, antenna diodes
# or test clock muxes, found from the pad's net down, each with the trunk branch it hangs from and whether it
# is an SRAM pin

source [file join [file dirname [info script]] pads.tcl]

proc clock_sinks {port} {
  set sinks {}
  set pending [list [list [pad_core_net $port] trunk]]
  while {$pending != {}} {
    lassign [lindex $pending 0] net branch
    set pending [lrange $pending 1 end]
    if {[regexp {^clock_branch_([a-z]+)_} [$net getName] -> name]} {
      set branch $name
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
        if {$output != "NULL"} {
          lappend pending [list $output $branch]
        }
      } elseif {![string match sg13g2_mux2_* $master] && ![string match sg13g2_antenna* $master]} {
        lappend sinks [list [$inst getName]/[[$iterm getMTerm] getName] $branch [[$inst getMaster] isBlock]]
      }
    }
  }
  return $sinks
}

# Rising-edge arrival at a sink pin, from the clock's edge at its pad
proc sink_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival == {} || [string is alpha $arrival]} {
    utl::error FLW 101 "No clock arrival at $name."
  }
  return $arrival
}

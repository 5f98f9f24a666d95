# Loads of the core reset, found from its synchronizer's output through buffers and inverters

set ::reset_source_cell u_core.u_clk_rst.u_core_reset_sync.u_bypass.u_cell

# Returns the sinks, each as {iterm inverted}, and the buffers and inverters passed on the way
proc reset_loads {} {
  set source [[ord::get_db_block] findInst $::reset_source_cell]
  if {$source == "NULL"} {
    utl::error FLW 160 "No reset synchronizer cell $::reset_source_cell."
  }
  set sinks {}
  set cells {}
  set pending [list [list [[$source findITerm X] getNet] 0]]
  while {$pending != {}} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set inverter [string match *inv* $master]
        lappend cells $inst
        set output [[$inst findITerm [expr {$inverter ? "Y" : "X"}]] getNet]
        if {$output != "NULL"} {
          lappend pending [list $output [expr {$inverted ^ $inverter}]]
        }
      } elseif {![string match sg13g2_antenna* $master]} {
        lappend sinks [list $iterm $inverted]
      }
    }
  }
  return [list $sinks $cells]
}

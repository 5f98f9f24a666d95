# Delay cells on clock pins, shared by the balance behind the tree and the one on the global routes

# A delay cell between a pin and its net, at the pin
# An SRAM's origin lies about 400 um from its clock pins, and a cell placed there drove that wire and
# came out 0.3 ns late once routed (run flow-06), so the cell goes to the pin itself.
proc delay_before {iterm} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  incr ::clock_balance_cells
  if {![info exists ::clock_delay_serial]} {
    set ::clock_delay_serial 0
  }
  set name clock_delay_[incr ::clock_delay_serial]
  while {[$block findInst $name] != "NULL"} {
    set name clock_delay_[incr ::clock_delay_serial]
  }
  set cell [odb::dbInst_create $block $::clock_delay_master $name]
  lassign [$iterm getAvgXY] found x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set padded [odb::dbNet_create $block ${name}_net]
  $padded setSigType CLOCK
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $padded
  $iterm connect $padded
}

# Take out the delay cell just ahead of a pin, joining the pin to the cell's input net again
proc undo_delay {iterm net} {
  set padded [$iterm getNet]
  foreach pin [$padded getITerms] {
    if {[$pin isOutputSignal]} {
      set cell [$pin getInst]
    }
  }
  $iterm disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $padded
  $iterm connect $net
  incr ::clock_balance_cells -1
}

# SRAM clock pins into the window from floor to ceiling: each pin takes the larger cell where it fits,
# and else the smaller; a cell that would bring the pin past the ceiling is taken out again. refresh
# is the command that renews the parasitics after each change.
proc lead_sram_pins {srams floor ceiling masters refresh} {
  set block [ord::get_db_block]
  set master_before $::clock_delay_master
  foreach name $srams {
    lassign [split $name /] inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    foreach master $masters {
      set ::clock_delay_master $master
      for {set count 0} {$count < 8 && [sink_arrival $name] < $floor} {incr count} {
        set net [$iterm getNet]
        delay_before $iterm
        eval $refresh
        if {[sink_arrival $name] > $ceiling} {
          undo_delay $iterm $net
          eval $refresh
          break
        }
      }
    }
  }
  set ::clock_delay_master $master_before
}

# Ceiling of one SRAM clock pin: the common ceiling, or earlier where the SRAM's own read registers
# arrive early. The read into those registers binds at 7.5 ns, and a window taken from the latest
# register alone had put a data bank's pin at the time of its own registers (run flow-18). The
# registers are those that the SRAM's outputs drive, directly or through one buffer.
proc sram_pin_ceiling {name ceiling lead} {
  set block [ord::get_db_block]
  set macro [$block findInst [lindex [split $name /] 0]]
  set earliest Inf
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isOutputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
        lappend nets [[[$load getInst] findITerm X] getNet]
      }
    }
    foreach net $nets {
      foreach load [$net getITerms] {
        set register [$load getInst]
        if {![$load isOutputSignal] && [regexp {^sg13g2_s?df} [[$register getMaster] getName]]} {
          set earliest [expr {min($earliest, [sink_arrival [$register getName]/CLK])}]
        }
      }
    }
  }
  return [expr {min($ceiling, $earliest - $lead)}]
}

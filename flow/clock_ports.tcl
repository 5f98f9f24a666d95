# Clock arrival at port registers, balanced behind the tree at the slow corner
# The strobe pad passes a falling edge about 1.1 ns later than a rising one (1 ns board transition),
# so the falling-edge flash_dq capture registers stand that much after the rising-edge ones on one
# tree. Delay cells ahead of the rising-edge group bring it just past the falling-edge group.
# In shift the host and strobe trees hang from the core clock pad through the test clock muxes and
# are shallower than the core tree. Delay cells ahead of a mux's core clock input bring its rising-edge
# registers near the core registers, as long as its falling-edge registers, which see the pad's slow
# falling edge, stay no further after the core registers than the rising ones stand before them.

source [file join [file dirname [info script]] clock_sinks.tcl]

set block [ord::get_db_block]
set ::port_delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set ::port_driver_master [[ord::get_db] findMaster $::env(CLOCK_PORT_BUFFER)]
set ::port_cells 0

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers below a net through buffers and inverters, each with the edge that clocks it
proc clock_registers {net} {
  set registers {}
  set pending [list [list $net rise]]
  while {$pending != {}} {
    lassign [lindex $pending 0] net edge
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend pending [list [[$inst findITerm X] getNet] $edge]
      } elseif {[string match sg13g2_inv* $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$edge == "rise" ? "fall" : "rise"}]]
      } elseif {[[$iterm getMTerm] getName] == "CLK"} {
        lappend registers [list [$inst getName]/[[$iterm getMTerm] getName] $edge]
      }
    }
  }
  return $registers
}

# Mean arrival at clock pins, each from its own edge at the pad; a falling edge counts from half the period
proc mean_arrival {pins half_period} {
  set sum 0.0
  foreach pin $pins {
    lassign $pin name edge
    set arrival [sink_arrival $name]
    if {$edge == "fall"} {
      set arrival [expr {$arrival - $half_period}]
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc port_cell {master name x y input} {
  set block [ord::get_db_block]
  incr ::port_cells
  set cell [odb::dbInst_create $block $master ${name}_$::port_cells]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_${::port_cells}_net]
  $output setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  return $cell
}

# A delay cell between a pin and its net, at the pin
proc delay_pin {iterm name} {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  set cell [port_cell $::port_delay_master $name $x $y $net]
  $iterm connect [[$cell findITerm X] getNet]
}

# Takes the delay cell ahead of a pin out again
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
}

proc pin_iterm {name} {
  lassign [split $name /] inst_name pin_name
  return [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
}

# Strobe capture: the registers that flash_dq's pads feed, the rising-edge ones on a driver of their own, delayed
set strobe_period [get_property [get_clocks flash_dqs] period]
set captures {}
foreach bterm [$block getBTerms] {
  if {![string match {flash_dq\[*} [$bterm getName]]} {
    continue
  }
  set pending [list [pad_core_net [$bterm getName]]]
  while {$pending != {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] || [string match sg13g2_IOPad* $master]} {
        continue
      }
      if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        lappend pending [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      } elseif {[[$iterm getMTerm] getName] == "D"} {
        lappend captures [$inst getName]
      }
    }
  }
}
set rising {}
set falling {}
set strobe_root [[[$block findInst u_core.u_clk_rst.u_strobe_clock_mux.u_cell] findITerm X] getNet]
foreach register [clock_registers $strobe_root] {
  lassign $register name edge
  if {[file dirname $name] in $captures} {
    lappend [expr {$edge == "rise" ? "rising" : "falling"}] $register
  }
}
if {[llength $rising] == 0 || [llength $falling] == 0} {
  utl::error FLW 170 "Strobe capture registers not found: [llength $rising] rising, [llength $falling] falling."
}
set sum_x 0
set sum_y 0
foreach register $rising {
  lassign [[pin_iterm [lindex $register 0]] getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
set x [expr {$sum_x / [llength $rising]}]
set y [expr {$sum_y / [llength $rising]}]
set source [[pin_iterm [lindex $rising 0 0]] getNet]
set driver [port_cell $::port_driver_master strobe_rising $x $y $source]
set left {}
foreach register $rising {
  set iterm [pin_iterm [lindex $register 0]]
  lappend left [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [[$driver findITerm X] getNet]
}

# A tree leaf can hold rising-edge capture registers alone, and the move leaves its buffer without a
# load. Such buffers go with their nets, up to the first stage that still drives something.
set removed 0
foreach name [lsort -unique $left] {
  set net [$block findNet $name]
  while {$net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set output [lindex [$net getITerms] 0]
    set inst [$output getInst]
    if {![$output isOutputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
set target [expr {[mean_arrival $falling [expr {$strobe_period / 2.0}]] + $::env(CLOCK_STROBE_LEAD)}]
for {set count 0} {$count < 12} {incr count} {
  estimate_parasitics -placement
  if {[mean_arrival $rising 0] >= $target} {
    break
  }
  delay_pin [$driver findITerm A] strobe_delay
}
estimate_parasitics -placement
utl::info FLW 171 [format "Strobe capture: %d delay cells, %d emptied tree buffers removed, rising-edge registers at %.3f ns, falling-edge at %.3f ns." \
  $count $removed [mean_arrival $rising 0] [mean_arrival $falling [expr {$strobe_period / 2.0}]]]

# Shift: the registers behind each test clock mux against the core registers, with core_clk through the muxes
set core_period [get_property [get_clocks core_clk] period]
set core_sinks {}
foreach sink [clock_sinks core_clk] {
  lassign $sink name branch macro
  if {!$macro} {
    lappend core_sinks [list $name rise]
  }
}
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
set core_mean [mean_arrival $core_sinks 0]
foreach mux {u_core.u_clk_rst.u_host_clock_mux.u_cell u_core.u_clk_rst.u_strobe_clock_mux.u_cell} {
  set inst [$block findInst $mux]
  set registers [clock_registers [[$inst findITerm X] getNet]]
  set rising {}
  set falling {}
  foreach register $registers {
    lappend [expr {[lindex $register 1] == "rise" ? "rising" : "falling"}] $register
  }
  set delays 0
  while {$delays < 12 && $core_mean - [mean_arrival $rising 0] > $::env(CLOCK_TEST_LAG)} {
    set iterm [$inst findITerm A1]
    set net [$iterm getNet]
    delay_pin $iterm test_clock_delay
    estimate_parasitics -placement
    set early [expr {$core_mean - [mean_arrival $rising 0]}]
    if {$falling != {} && [mean_arrival $falling [expr {$core_period / 2.0}]] - $core_mean > $early} {
      undo_delay $iterm $net
      estimate_parasitics -placement
      break
    }
    incr delays
  }
  set late_text [expr {$falling == {} ? "" : [format ", falling-edge %.3f ns" [mean_arrival $falling [expr {$core_period / 2.0}]]]}]
  utl::info FLW 172 [format "Shift clock behind %s: %d delay cells, rising-edge registers %.3f ns%s, core registers %.3f ns." \
    $mux $delays [mean_arrival $rising 0] $late_text $core_mean]
}

# The strobe registers capture flash_dq on both edges in shift too, and a falling-edge capture has only
# the 4 ns after the port's 16 ns budget, while the data path carries the delay that functional hold
# needs. Their group takes the late end of the window, CLOCK_STROBE_SHIFT_LATE after the core registers,
# in delay cells and then in the smaller buffers for the last step.
set inst [$block findInst u_core.u_clk_rst.u_strobe_clock_mux.u_cell]
set registers [clock_registers [[$inst findITerm X] getNet]]
set rising {}
set falling {}
foreach register $registers {
  lappend [expr {[lindex $register 1] == "rise" ? "rising" : "falling"}] $register
}
proc strobe_latest {rising falling half_period} {
  return [expr {max([mean_arrival $rising 0], [mean_arrival $falling $half_period])}]
}
set delays 0
foreach master [list $::port_delay_master [[ord::get_db] findMaster $::env(CLOCK_SRAM_DELAY_CELL)]] {
  set ::port_delay_master $master
  while {$delays < 12 && [strobe_latest $rising $falling [expr {$core_period / 2.0}]] - $core_mean < $::env(CLOCK_STROBE_SHIFT_LATE)} {
    set iterm [$inst findITerm A1]
    set net [$iterm getNet]
    delay_pin $iterm strobe_shift_delay
    estimate_parasitics -placement
    if {[strobe_latest $rising $falling [expr {$core_period / 2.0}]] - $core_mean > $::env(CLOCK_STROBE_SHIFT_LATE)} {
      undo_delay $iterm $net
      estimate_parasitics -placement
      break
    }
    incr delays
  }
}
set ::port_delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
utl::info FLW 173 [format "Shift clock of the strobe registers: %d more delay cells, latest group %.3f ns, core registers %.3f ns." \
  $delays [strobe_latest $rising $falling [expr {$core_period / 2.0}]] $core_mean]

set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

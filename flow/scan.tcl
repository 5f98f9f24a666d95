# Scan helpers shared by the flop swap, the stitching and the floorplan check

source [file join [file dirname [info script]] pads.tcl]

proc scan_twins {} {
  return {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc flop_output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_q]
    $iterm connect $net
  }
  return $net
}

# A tie cell left with no load goes, with its net
proc drop_unloaded_tie {net} {
  if {$net == "NULL" || [llength [$net getITerms]] != 1} {
    return
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A net traced back through buffers and inverters: the net that the first other cell drives,
# and whether an odd number of inverters stands between
proc net_source {net} {
  set inverted 0
  while {$net != "NULL"} {
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $cell]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $cell]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $inverted]
}

# A flop clocked on the falling edge: an odd number of inverters between its clock pin and
# the first cell that is neither buffer nor inverter
proc falling_edge_flop {inst} {
  return [lindex [net_source [[$inst findITerm CLK] getNet]] 1]
}

# Test muxes (clock, reset bypass and scan-out) are kit muxes selected by test_mode: the input
# that such a mux passes while test_mode is 0, or nothing for any other cell
proc functional_mux_input {inst} {
  if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
    return {}
  }
  lassign [net_source [[$inst findITerm S] getNet]] select inverted
  if {$select == "NULL" || [$select getName] != [[pad_core_net test_mode] getName]} {
    return {}
  }
  return [expr {$inverted ? "A1" : "A0"}]
}

# Clock domain of a flop in the functional modes: the input port whose pad reaches its clock
# pin through buffers, inverters and the functional input of each test clock mux
proc flop_clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set net [lindex [net_source $net] 0]
    set driver [expr {$net == "NULL" ? "NULL" : [net_driver $net]}]
    if {$driver == "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isPad]} {
      return [[lindex [[[$cell findITerm pad] getNet] getBTerms] 0] getName]
    }
    set input [functional_mux_input $cell]
    if {$input == {}} {
      break
    }
    set net [[$cell findITerm $input] getNet]
  }
  utl::error FLW 34 "The clock pin of [$inst getName] reaches no clock pad through buffers and test clock muxes."
}

# A synchronizer's first stage: its output feeds one flop's data pin and nothing else, scan
# inputs and the scan-out muxes' test inputs aside
proc synchronizer_first_stage {inst} {
  set loads {}
  foreach iterm [[flop_output_net $inst] getITerms] {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$load == $inst || ![$iterm isInputSignal] || ($pin == "SCD" && [is_scan_flop $load])} {
      continue
    }
    set functional [functional_mux_input $load]
    if {$functional != {} && $pin ni [list S $functional]} {
      continue
    }
    lappend loads $iterm
  }
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  return [expr {[is_scan_flop [$load getInst]] && [[$load getMTerm] getName] == "D"}]
}

# The scan-out mux behind host_rdata[i]: the cell driving the pad, and its input that the
# RTL ties low
proc scan_out_pin {index} {
  set net [pad_core_net host_rdata\[$index\]]
  set driver [net_driver $net]
  if {$driver == "NULL"} {
    utl::error FLW 30 "host_rdata\[$index\] has no driver."
  }
  set mux [$driver getInst]
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    set tie [net_driver [$iterm getNet]]
    if {$tie != "NULL" && [string match sg13g2_tielo* [[[$tie getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  utl::error FLW 31 "The cell [$mux getName] behind host_rdata\[$index\] has no input tied low for scan."
}

# Flops of chain i, traced from host_addr[i] over the scan inputs
proc scan_chain {index} {
  set net [pad_core_net host_addr\[$index\]]
  set chain {}
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] == "SCD" && [is_scan_flop [$iterm getInst]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1 || [lindex $next 0] in $chain} {
      return $chain
    }
    lappend chain [lindex $next 0]
    set net [[lindex $next 0] findITerm Q]
    set net [$net getNet]
    if {$net == "NULL"} {
      return $chain
    }
  }
}

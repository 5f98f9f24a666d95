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

# A flop clocked on the falling edge: an odd number of inverters between its clock pin and
# the first cell that is neither buffer nor inverter
proc falling_edge_flop {inst} {
  set inverted 0
  set net [[$inst findITerm CLK] getNet]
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
  return $inverted
}

# A synchronizer's first stage: its output feeds one flop's data pin and nothing else
proc synchronizer_first_stage {inst} {
  set loads {}
  foreach iterm [[flop_output_net $inst] getITerms] {
    if {[$iterm getInst] != $inst && [$iterm isInputSignal]} {
      lappend loads $iterm
    }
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

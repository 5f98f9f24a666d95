# Timing repair on the routed database, in every mode at the slow and fast corners on extracted wires

foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
  read_liberty $lib
}
read_db $::env(DATABASE)
set_dont_use $::env(DONT_USE)

# Extraction at nominal RC; sign-off's slow corner takes 12% more capacitance and its fast one 12% less
source $::env(EXTRACTION_HOOK)
source [file join [file dirname [info script]] cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set out $::env(OUT)
write_spef $out.spef
proc scaled_spef {from to scale} {
  set in [open $from]
  set text [read $in]
  close $in
  regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text
  set file [open $to w]
  puts -nonewline $file $text
  close $file
}
scaled_spef $out.spef $out.max.spef $::env(RC_CAPACITANCE_SCALE)
scaled_spef $out.spef $out.min.spef [expr {2.0 - $::env(RC_CAPACITANCE_SCALE)}]
read_spef -name max_rc $out.max.spef
read_spef -name min_rc $out.min.spef

set ::clock_tree_built 1
foreach sdc $::env(MODE_SDCS) {
  set mode [file rootname [file tail $sdc]]
  read_sdc -mode $mode $sdc
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS) -spef max_rc
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS) -spef min_rc
}
# New and resized cells' wires are estimated at the slow corner's maximum RC until routed
source [file join [file dirname [info script]] slow_corner_rc.tcl]

report_wns
report_tns
report_worst_slack -min

# Connectivity and places before the repair, to find the nets that it touches
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] global_route_layers.tcl]
global_route -start_incremental

# Routed wires load some drivers past their Liberty limits, which placement estimates did not. The
# pads' own nets to the board stay as they are.
set board_nets [get_nets -of_objects [get_ports *]]
set_dont_touch $board_nets
repair_design
unset_dont_touch $board_nets
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Hold chains on the flash data inputs
# The tree's repair builds these chains on placement estimates, and routed they came out longer than hold
# needs (0.26 ns to spare at the fast corner in run flow-18), while shift's setup at the falling-edge capture
# stood at zero. Each flash_dq pad feeds one chain to each of its two capture registers. Where a chain's
# register misses the setup margin, the chain's cells take the next smaller delay cell, the slowest first, as
# long as hold at that register keeps its margin in every mode and corner.
proc pin_slack {pin delay} {
  set worst Inf
  foreach path_end [find_timing_paths -to [get_pins $pin] -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}
set smaller {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
set trimmed 0
foreach port [get_ports {flash_dq[*]}] {
  set pad [$block findInst u_pad_[string map {[ _ ] {}} [get_full_name $port]]]
  foreach first [[[$pad findITerm p2c] getNet] getITerms] {
    if {[$first isOutputSignal]} {
      continue
    }
    set chain {}
    set load $first
    while {[regexp {^sg13g2_(dlygate|buf)} [[[$load getInst] getMaster] getName]]} {
      set inst [$load getInst]
      lappend chain $inst
      set loads {}
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set load [lindex $loads 0]
    }
    if {$chain == {} || [$load isOutputSignal] || [[$load getMTerm] getName] != "D"} {
      continue
    }
    set end [[$load getInst] getName]/D
    while {[pin_slack $end max] < $::env(SETUP_SLACK_MARGIN)} {
      set step {}
      foreach inst $chain {
        set index [lsearch -exact $smaller [[$inst getMaster] getName]]
        if {$index >= 0 && $index < [llength $smaller] - 1 && ($step == {} || $index < [lindex $step 1])} {
          set step [list $inst $index]
        }
      }
      if {$step == {}} {
        break
      }
      lassign $step inst index
      replace_cell [get_cells [$inst getName]] [lindex $smaller [expr {$index + 1}]]
      if {[pin_slack $end min] < $::env(HOLD_SLACK_MARGIN)} {
        replace_cell [get_cells [$inst getName]] [lindex $smaller $index]
        break
      }
      incr trimmed
    }
  }
}
utl::info FLW 113 "Flash data hold chains: $trimmed cells trimmed for setup."

# Only new and resized cells move into legal places; every other cell is locked meanwhile
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] == [[$inst getMaster] getName]
      && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
utl::info FLW 110 "ECO placement violations [check_placement -verbose]."

# Touched nets: a changed set of pins, or a pin on a new, resized or moved cell. Their old wires go,
# and global routing gives them new guides.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] != [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $cells_before $inst_name] ||
          [dict get $cells_before $inst_name] != [list [[$inst getMaster] getName] [$inst getLocation]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $net
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 111 "ECO: [llength $touched] nets touched."
global_route -end_incremental

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $out.drc.rpt -verbose 1
for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $out.drc.rpt -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 112 "ECO placement violations after fill [check_placement -verbose]."
write_db $::env(OUTPUT)

# Timing of one mode at the slow corner, on placement estimates or on extracted parasitics. With
# CORNER=fast and the fast libraries, the same report at the fast corner, for hold.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

set mode $::env(MODE)
set limit $::env(WNS_LIMIT)
set out $::env(OUT)

source [file join [file dirname [info script]] slow_corner_rc.tcl]

set extracted [expr {[info exists ::env(SPEF)] && $::env(SPEF) != {}}]
if {$extracted} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Largest delay of the arcs into a pin, and the input pin it comes from
proc arc_into {pin} {
  set worst 0.0
  set from {}
  foreach edge [get_timing_edges -to $pin] {
    set delay [get_property $edge delay_max_rise]
    if {$delay > $worst} {
      set worst $delay
      set from [get_property $edge from_pin]
    }
  }
  return [list $worst $from]
}

# How much later the master clock's input pad passes the edge that a divider's register samples
# than the rising edge that launches the data beside it. Ideal clocks leave out the pad, which the
# tree keeps: at the slow corner it passes a falling edge about 1.1 ns later than a rising one. Back
# from the register's clock pin, through the inputs that carry its clock, each inverting arc flips the edge.
proc edge_offset {clock_pin} {
  set clock [lindex [get_property $clock_pin clocks] 0]
  set pin $clock_pin
  set falling 0
  for {set step 0} {$step < 20} {incr step} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver == {}} {
      return 0.0
    }
    set arc {}
    foreach edge [get_timing_edges -to $driver] {
      set from [get_property $edge from_pin]
      foreach other [get_property $from clocks] {
        if {[get_name $other] == [get_name $clock]} {
          set arc $edge
        }
      }
      if {$arc != {}} {
        break
      }
    }
    if {$arc == {}} {
      return 0.0
    }
    if {[get_property $arc sense] == "negative_unate"} {
      set falling [expr {!$falling}]
    }
    if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $driver] ref_name]]} {
      if {!$falling} {
        return 0.0
      }
      return [expr {[get_property $arc delay_max_fall] - [get_property $arc delay_max_rise]}]
    }
    set pin $from
  }
  return 0.0
}

# Delay of the cells that carry a generated clock from its master's tree to its source pin:
# back from the source, through the output pad and buffers, to the net where the branch leaves
# the registers' clock pins, through a divider's clock-to-output arc, or to another generated
# clock's source, whose own delay is added
proc forwarding_delay {clock} {
  set pin [lindex [get_property $clock sources] 0]
  set total 0.0
  for {set step 0} {$step < 10} {incr step} {
    if {[get_property $pin direction] != "output" || [get_property $pin is_port]} {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    if {$step > 0} {
      foreach other [all_clocks] {
        if {[get_property $other is_generated] && [get_full_name [lindex [get_property $other sources] 0]] == [get_full_name $pin]} {
          return [expr {$total + [forwarding_delay $other]}]
        }
      }
    }
    lassign [arc_into $pin] delay from
    if {$from == {}} {
      break
    }
    set total [expr {$total + $delay}]
    if {[get_property $from is_register_clock]} {
      return [expr {$total + [edge_offset $from]}]
    }
    foreach load [get_pins -of_objects [get_nets -of_objects $from] -filter "direction==input"] {
      if {[get_property $load is_register_clock]} {
        return $total
      }
    }
    set pin $from
  }
  return $total
}

# Before the tree the clocks are ideal, so a clock forwarded through an output pad would reach
# its port with none of the pad's delay, which the data beside it does see. Each generated
# clock gets the delay of its forwarding cells as source latency.
if {!$tree_built} {
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      set delay [forwarding_delay $clock]
      set_clock_latency -source $delay $clock
      utl::info FLW 62 [format "Generated clock %s: %.3f ns of source latency before the tree." [get_name $clock] $delay]
    }
  }
}

# Summary figures
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
# Standard-cell area, without pads, macros and fill
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL} ||
      [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# Core reset: recovery and removal at the registers that it clears, and its latency from the synchronizer
source [file join [file dirname [info script]] reset_sinks.tcl]
lassign [reset_loads] reset_sinks reset_cells
set reset_pins {}
foreach sink $reset_sinks {
  set iterm [lindex $sink 0]
  if {[[$iterm getMTerm] getName] == "RESET_B"} {
    lappend reset_pins [[$iterm getInst] getName]/RESET_B
  }
}
if {$reset_pins == {}} {
  utl::error FLW 65 "No register takes the core reset from $::reset_source_cell."
}
set reset_pins [get_pins $reset_pins]
set recovery [lindex [find_timing_paths -path_delay max -to $reset_pins -group_path_count 1 -sort_by_slack] 0]
set removal [lindex [find_timing_paths -path_delay min -to $reset_pins -group_path_count 1 -sort_by_slack] 0]
if {$recovery == {} || $removal == {}} {
  utl::error FLW 66 "Mode $mode times no recovery or no removal at the core reset's registers."
}
set recovery_slack [get_property $recovery slack]
set removal_slack [get_property $removal slack]
set reset_start [get_property [get_pins $::reset_source_cell/X] arrival_max_rise]
set reset_latest $reset_start
foreach pin $reset_pins {
  set reset_latest [expr {max($reset_latest, [get_property $pin arrival_max_rise])}]
}
set reset_latency [expr {$reset_latest - $reset_start}]
# The tree's own cells are the ones kept from repair
set reset_kept 0
foreach inst $reset_cells {
  incr reset_kept [$inst isDoNotTouch]
}

set figures [open $out.figures w]
puts $figures [format "mode %s\nwns_ns %.3f\ntns_ns %.3f\nhold_ns %.3f\ncell_area_um2 %.0f" $mode $wns $tns $hold $cell_area]
puts $figures [format "reset_recovery_ns %.3f\nreset_removal_ns %.3f\nreset_latency_ns %.3f\nreset_buffers %d\nreset_tree_buffers %d" \
  $recovery_slack $removal_slack $reset_latency [llength $reset_cells] $reset_kept]
close $figures

proc clock_name {clock} {
  if {$clock == {} || $clock == "NULL"} {
    return none
  }
  return [get_name $clock]
}

# Cells between start and end, and how many of them only buffer or invert
proc path_depth {path_end} {
  set instances {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_name [get_cells -of_objects $pin]]
    if {[lsearch -exact $instances $inst] < 0} {
      lappend instances $inst
    }
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set cells 0
  set buffers 0
  foreach inst $instances {
    if {(![get_property $start is_port] && $inst == [get_name [get_cells -of_objects $start]]) ||
        (![get_property $end is_port] && $inst == [get_name [get_cells -of_objects $end]])} {
      continue
    }
    incr cells
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property [get_cells $inst] ref_name]]} {
      incr buffers
    }
  }
  return [list $cells $buffers]
}

# Worst setup paths, one per endpoint, gathered by launching and capturing clock
set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max [expr {max(0.0, $wns + 1.0)}] -sort_by_slack]
set groups [dict create]
foreach path_end $path_ends {
  set key "[clock_name [get_property $path_end startpoint_clock]] -> [clock_name [get_property $path_end endpoint_clock]]"
  dict lappend groups $key $path_end
}

set report [open $out.rpt w]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
puts $report "Mode $mode, $corner corner, [expr {[info exists ::env(SPEF)] && $::env(SPEF) != {} ? {extracted parasitics} : {placement estimates}}]"
puts $report [format "WNS %.3f ns, TNS %.3f ns, worst hold %.3f ns, limit %.3f ns" $wns $tns $hold $limit]
puts $report ""
puts $report [format "%-28s %9s %9s %10s" "launch -> capture" endpoints failing "worst ns"]
dict for {key ends} $groups {
  set failing 0
  foreach path_end $ends {
    if {[get_property $path_end slack] < 0} {
      incr failing
    }
  }
  puts $report [format "%-28s %9d %9d %10.3f" $key [llength $ends] $failing [get_property [lindex $ends 0] slack]]
}

# Register buses: the endpoint's name without bit index and cell suffix
proc bus_name {pin} {
  set name [get_full_name $pin]
  regsub {\$_[A-Za-z0-9_]+_/[A-Z_]+$} $name {} name
  regsub {/[A-Z_]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

puts $report "\nWorst path to each register bus or port of each group: slack, bits below 0, cells (buffers), start -> end"
dict for {key ends} $groups {
  puts $report "\n$key"
  set buses [dict create]
  foreach path_end $ends {
    set bus [bus_name [get_property $path_end endpoint]]
    if {![dict exists $buses $bus]} {
      dict set buses $bus [list $path_end 0]
    }
    if {[get_property $path_end slack] < 0} {
      dict set buses $bus [list [lindex [dict get $buses $bus] 0] [expr {[lindex [dict get $buses $bus] 1] + 1}]]
    }
  }
  set shown 0
  dict for {bus entry} $buses {
    if {[incr shown] > 25} {
      break
    }
    lassign $entry path_end failing
    lassign [path_depth $path_end] cells buffers
    puts $report [format "  %8.3f %5d %4d (%3d)  %s -> %s" [get_property $path_end slack] $failing $cells $buffers \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
# Hold: failing endpoints by launching and capturing clock
set hold_groups [dict create]
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
  set key "[clock_name [get_property $path_end startpoint_clock]] -> [clock_name [get_property $path_end endpoint_clock]]"
  dict lappend hold_groups $key $path_end
}
puts $report "\nHold below 0: endpoints, worst slack and its path, by group"
dict for {key ends} $hold_groups {
  set path_end [lindex $ends 0]
  puts $report [format "  %-26s %6d %8.3f  %s -> %s" $key [llength $ends] [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

puts $report [format "\nCore reset: %d registers, %d buffers and inverters (%d of the tree), latency %.3f ns from %s/X" \
  [llength $reset_pins] [llength $reset_cells] $reset_kept $reset_latency $::reset_source_cell]
foreach {check path_end} [list recovery $recovery removal $removal] {
  puts $report [format "  %-9s %8.3f  %s -> %s" $check [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $report

# Full report of each group's worst path
set paths [open $out.paths.rpt w]
dict for {key ends} $groups {
  puts $paths "==== $key"
  close $paths
  set path_end [lindex $ends 0]
  report_checks -path_delay max -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $out.paths.rpt
  set paths [open $out.paths.rpt a]
}
puts $paths "==== worst hold"
close $paths
set path_end [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
report_checks -path_delay min -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] \
  -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $out.paths.rpt
foreach {check path_end delay} [list recovery $recovery max removal $removal min] {
  set paths [open $out.paths.rpt a]
  puts $paths "==== core reset $check"
  close $paths
  report_checks -path_delay $delay -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $out.paths.rpt
}

utl::info FLW 63 [format "Mode %s: core reset recovery %.3f ns, removal %.3f ns, latency %.3f ns, %d buffers (%d of the tree)." \
  $mode $recovery_slack $removal_slack $reset_latency [llength $reset_cells] $reset_kept]
set reset_limit $::env(RESET_SLACK_LIMIT)
if {$recovery_slack < $reset_limit || $removal_slack < $reset_limit} {
  utl::error FLW 64 [format "Mode %s: the core reset misses, recovery %.3f ns, removal %.3f ns, limit %.3f ns." \
    $mode $recovery_slack $removal_slack $reset_limit]
}
if {$wns < $limit} {
  utl::error FLW 60 [format "Mode %s misses the limit: WNS %.3f ns, below %.3f ns." $mode $wns $limit]
}
if {[info exists ::env(HOLD_LIMIT)] && $::env(HOLD_LIMIT) != {} && $hold < $::env(HOLD_LIMIT)} {
  utl::error FLW 68 [format "Mode %s misses hold at the %s corner: worst hold %.3f ns, below %.3f ns." $mode $corner \
    $hold $::env(HOLD_LIMIT)]
}
utl::info FLW 61 [format "Mode %s: WNS %.3f ns, TNS %.3f ns, worst hold %.3f ns." $mode $wns $tns $hold]

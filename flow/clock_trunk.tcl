# Core clock trunk after the plan: placed buffers from the south-west pad to the centroid of
# the core clock's sinks, then branches of equal stage count to one tap in each SRAM channel and
# one in the west column. Every sink but the test clock muxes moves to its tap, and the tree builder
# works below the taps and on the host and strobe clocks behind those muxes.

source [file join [file dirname [info script]] pads.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set spacing $::env(CLOCK_TRUNK_SPACING)
set halo $::env(SRAM_HALO)
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# SRAM outlines in microns
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# Channels: the gap between each MX macro and the next macro above it, where that one is R0;
# pairs of one row that share their gap make one channel
set channels [dict create]
foreach lower $macros {
  lassign $lower orient xlo ylo xhi yhi
  if {$orient != "MX"} {
    continue
  }
  set top {}
  set facing {}
  foreach upper $macros {
    lassign $upper uorient uxlo uylo uxhi uyhi
    if {$uylo >= $yhi && $uxlo < $xhi && $xlo < $uxhi && ($top == {} || $uylo < $top)} {
      set top $uylo
      set facing $uorient
    }
  }
  if {$facing != "R0"} {
    continue
  }
  set key [format "%.2f %.2f" $yhi $top]
  if {[dict exists $channels $key]} {
    lassign [dict get $channels $key] cxlo cxhi
    dict set channels $key [list [expr {min($cxlo, $xlo)}] [expr {max($cxhi, $xhi)}]]
  } else {
    dict set channels $key [list $xlo $xhi]
  }
}
if {[dict size $channels] != 3} {
  utl::error FLW 80 "The clock trunk expects three SRAM channels, the floorplan has [dict size $channels]."
}

# West column: west of every macro and its halo
set west_edge [lindex $core_box 2]
foreach macro $macros {
  set west_edge [expr {min($west_edge, [lindex $macro 1] - $halo)}]
}

# Taps: the channels from south to north, then the west column
set taps {}
foreach key [lsort -real -index 0 [dict keys $channels]] {
  lassign $key bottom top
  lassign [dict get $channels $key] left right
  lappend taps [dict create kind channel bottom $bottom top $top left $left right $right sinks {}]
}
lappend taps [dict create kind west sinks {}]
set tap_names {lookup copy bank west}

# Sinks: west of the column's edge to its tap, else to the channel nearest in y
# The test clock muxes stay at the pad. In shift the host and strobe trees hang from them, and
# those trees are shallower than the core tree, so they start at the pad and are delayed behind the
# tree as needed (clock_ports.tcl).
set root [pad_core_net core_clk]
set pad_pin [[pad_of_port core_clk] findITerm p2c]
set sum_x 0.0
set sum_y 0.0
set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal] || [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  lappend sinks $iterm
  if {$x < $west_edge} {
    set index 3
  } else {
    set index 0
    set best Inf
    for {set i 0} {$i < 3} {incr i} {
      set middle [expr {([dict get [lindex $taps $i] bottom] + [dict get [lindex $taps $i] top]) / 2.0}]
      if {abs($y - $middle) < $best} {
        set best [expr {abs($y - $middle)}]
        set index $i
      }
    }
  }
  set tap [lindex $taps $index]
  dict lappend tap sinks [list $iterm $x $y]
  lset taps $index $tap
}
set centroid [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]

# Tap places: a channel's middle at its sinks' mean x, the west column's sinks' centroid
for {set i 0} {$i < 4} {incr i} {
  set tap [lindex $taps $i]
  set mean_x 0.0
  set mean_y 0.0
  foreach sink [dict get $tap sinks] {
    set mean_x [expr {$mean_x + [lindex $sink 1]}]
    set mean_y [expr {$mean_y + [lindex $sink 2]}]
  }
  set count [llength [dict get $tap sinks]]
  if {$count == 0} {
    utl::error FLW 81 "No core clock sink is nearest the [lindex $tap_names $i] tap."
  }
  set mean_x [expr {$mean_x / $count}]
  set mean_y [expr {$mean_y / $count}]
  if {[dict get $tap kind] == "channel"} {
    set mean_x [expr {min(max($mean_x, [dict get $tap left] + $halo), [dict get $tap right] - $halo)}]
    set mean_y [expr {([dict get $tap bottom] + [dict get $tap top]) / 2.0}]
  }
  dict set tap place [list $mean_x $mean_y]
  lset taps $i $tap
}

# Whether an upright wire at x between y0 and y1 would cross an SRAM, which blocks Metal1 to Metal4
proc upright_blocked {macros x y0 y1} {
  foreach macro $macros {
    lassign $macro orient xlo ylo xhi yhi
    if {$x > $xlo && $x < $xhi && max($y0, $y1) > $ylo && min($y0, $y1) < $yhi} {
      return 1
    }
  }
  return 0
}

# Route of one run: across, up or down in the shortest free column, across again. Columns to
# try: both ends and the gaps beside every SRAM.
proc run_route {macros core_box from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set columns [list $x0 $x1]
  foreach macro $macros {
    lappend columns [expr {[lindex $macro 1] - 10.0}] [expr {[lindex $macro 3] + 10.0}]
  }
  set best {}
  set best_length Inf
  foreach column $columns {
    set column [expr {min(max($column, [lindex $core_box 0] + 10.0), [lindex $core_box 2] - 10.0)}]
    if {[upright_blocked $macros $column $y0 $y1]} {
      continue
    }
    set length [expr {abs($column - $x0) + abs($y1 - $y0) + abs($x1 - $column)}]
    if {$length < $best_length} {
      set best_length $length
      set best [list $from [list $column $y0] [list $column $y1] $to]
    }
  }
  if {$best == {}} {
    utl::error FLW 82 "No free column for a clock run from $from to $to."
  }
  return [list $best $best_length]
}

# Point at a given length along a route
proc along {route distance} {
  set point [lindex $route 0]
  foreach next [lrange $route 1 end] {
    set step [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
    if {$distance <= $step && $step > 0} {
      set share [expr {$distance / $step}]
      return [list [expr {[lindex $point 0] + $share * ([lindex $next 0] - [lindex $point 0])}] \
                   [expr {[lindex $point 1] + $share * ([lindex $next 1] - [lindex $point 1])}]]
    }
    set distance [expr {$distance - $step}]
    set point $next
  }
  return $point
}

proc place_buffer {name point} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $::clock_buffer_master $name]
  $inst setLocation [expr {int([lindex $point 0] * $dbu)}] [expr {int([lindex $point 1] * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A chain of buffers along a route, stages evenly spread; returns the net of its last buffer
proc buffer_chain {prefix route length stages input} {
  set net $input
  for {set i 1} {$i <= $stages} {incr i} {
    set inst [place_buffer ${prefix}_$i [along $route [expr {$length * $i / double($stages)}]]]
    [$inst findITerm A] connect $net
    set net [clock_net ${prefix}_${i}_net]
    [$inst findITerm X] connect $net
  }
  return $net
}
set ::clock_buffer_master $buffer

# Trunk from the pad to the centroid, one stage for each spacing
lassign [$pad_pin getAvgXY] found pad_x pad_y
set pad_point [list [expr {$pad_x / double($dbu)}] [expr {$pad_y / double($dbu)}]]
lassign [run_route $macros $core_box $pad_point $centroid] trunk_route trunk_length
set trunk_stages [expr {max(1, int(ceil($trunk_length / $spacing)))}]

# Sinks leave the pad's net; the pad then drives the trunk alone
foreach iterm $sinks {
  $iterm disconnect
}
set trunk_end [buffer_chain clock_trunk $trunk_route $trunk_length $trunk_stages $root]

# The test clock muxes behind one buffer at the pad, so that the pad drives no long wire
set test_muxes {}
foreach iterm [$root getITerms] {
  if {[[$iterm getMTerm] getName] == "A1" && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
    lappend test_muxes $iterm
  }
}
if {[llength $test_muxes] != 2} {
  utl::error FLW 84 "Expected two test clock muxes on the core clock pad's net, found [llength $test_muxes]."
}
set test_root [buffer_chain clock_test [list $pad_point] 0 1 $root]
foreach iterm $test_muxes {
  $iterm disconnect
  $iterm connect $test_root
}

# Branches: every branch takes as many stages as the longest, so the short ones are padded
set branch_stages 1
set routes {}
foreach tap $taps {
  set run [run_route $macros $core_box $centroid [dict get $tap place]]
  lappend routes $run
  set branch_stages [expr {max($branch_stages, int(ceil([lindex $run 1] / $spacing)))}]
}

set tap_nets {}
set report [open $::env(REPORTS_DIR)/clock_trunk.rpt w]
puts $report [format "trunk: %d stages over %.0f um from (%.0f, %.0f) to the centroid (%.0f, %.0f)" $trunk_stages \
  $trunk_length {*}$pad_point {*}$centroid]
for {set i 0} {$i < 4} {incr i} {
  set tap [lindex $taps $i]
  set name [lindex $tap_names $i]
  lassign [lindex $routes $i] route length
  set tap_net [buffer_chain clock_branch_$name $route $length $branch_stages $trunk_end]
  foreach sink [dict get $tap sinks] {
    [lindex $sink 0] connect $tap_net
  }
  lappend tap_nets [$tap_net getName]
  puts $report [format "branch %s: %d stages over %.0f um to (%.0f, %.0f), %d sinks" $name $branch_stages $length \
    {*}[dict get $tap place] [llength [dict get $tap sinks]]]
}
close $report

# The tree builder: below the taps, and on each test clock mux's output
set tree_nets $tap_nets
foreach iterm $test_muxes {
  lappend tree_nets [[[[$iterm getInst] findITerm X] getNet] getName]
}
set ::env(CTS_ARGS) [concat [list -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -buf_list $::env(CTS_BUF_LIST)]]
utl::info FLW 83 "Clock trunk: $trunk_stages stages, four branches of $branch_stages, trees on [llength $tree_nets] nets."

# Core reset tree: a trunk from the synchronizer to each region's tap, and a fanout-limited tree below each tap

# It runs on the global placement, before repair_design (PRE_RESIZE_TCL), so that the first repair finds the
# reset nets within their limits and does not buffer them anew. Later repairs keep the tree's cells.

source [file join [file dirname [info script]] reset_sinks.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# The flow sources this file inside a proc, so the procs below read these as globals
set ::reset_macros $macros
set ::reset_halo $halo
set ::reset_core_box $core_box
set ::reset_fanout $::env(RESET_TREE_FANOUT)

# Channels between an MX macro and the R0 macro facing it from above
set channels [dict create]
foreach lower $macros {
  lassign $lower orient xlo ylo xhi yhi
  if {$orient != "MX"} {
    continue
  }
  set top {}
  set facing {}
  foreach upper $macros {
    lassign $upper upper_orient upper_xlo upper_ylo upper_xhi upper_yhi
    if {$upper_ylo >= $yhi && $upper_xlo < $xhi && $xlo < $upper_xhi && ($top == {} || $upper_ylo < $top)} {
      set top $upper_ylo
      set facing $upper_orient
    }
  }
  if {$facing != "R0"} {
    continue
  }
  set key [format "%.2f %.2f" $yhi $top]
  if {[dict exists $channels $key]} {
    lassign [dict get $channels $key] left right
    dict set channels $key [list [expr {min($left, $xlo)}] [expr {max($right, $xhi)}]]
  } else {
    dict set channels $key [list $xlo $xhi]
  }
}
if {[dict size $channels] != 3} {
  utl::error FLW 161 "The reset tree expects three SRAM channels, the floorplan has [dict size $channels]."
}

# Edges of the west column and both bands
set west_edge [lindex $core_box 2]
set south_edge [lindex $core_box 3]
set north_edge [lindex $core_box 1]
foreach macro $macros {
  lassign $macro orient xlo ylo xhi yhi
  set west_edge [expr {min($west_edge, $xlo - $halo)}]
  set south_edge [expr {min($south_edge, $ylo - $halo)}]
  set north_edge [expr {max($north_edge, $yhi + $halo)}]
}

# Regions, the channels from south to north
set regions {}
foreach key [lsort -real -index 0 [dict keys $channels]] name {lookup copy bank} {
  lassign $key bottom top
  lassign [dict get $channels $key] left right
  lappend regions [dict create name $name kind channel bottom $bottom top $top left $left right $right]
}
lappend regions [dict create name west kind open] [dict create name south kind open] [dict create name north kind open]

# Nearest free point in the core
proc free_point {x y} {
  set core_box $::reset_core_box
  set halo $::reset_halo
  set margin 5.0
  for {set round 0} {$round < 3} {incr round} {
    set x [expr {min(max($x, [lindex $core_box 0] + $margin), [lindex $core_box 2] - $margin)}]
    set y [expr {min(max($y, [lindex $core_box 1] + $margin), [lindex $core_box 3] - $margin)}]
    foreach macro $::reset_macros {
      lassign $macro orient xlo ylo xhi yhi
      set xlo [expr {$xlo - $halo - $margin}]
      set ylo [expr {$ylo - $halo - $margin}]
      set xhi [expr {$xhi + $halo + $margin}]
      set yhi [expr {$yhi + $halo + $margin}]
      if {$x > $xlo && $x < $xhi && $y > $ylo && $y < $yhi} {
        set moves [list [list [expr {$x - $xlo}] $xlo $y] [list [expr {$xhi - $x}] $xhi $y] \
          [list [expr {$y - $ylo}] $x $ylo] [list [expr {$yhi - $y}] $x $yhi]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
      }
    }
  }
  return [list $x $y]
}

# Sinks by region
# A sink between two channels, or beside a macro, goes to the channel nearest in y.
set reset_source [$block findInst $::reset_source_cell]
lassign [reset_loads] sinks old_cells
set loads [dict create]
set inverted_loads [dict create]
foreach sink $sinks {
  lassign $sink iterm inverted
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {$x < $west_edge} {
    set name west
  } elseif {$y < $south_edge} {
    set name south
  } elseif {$y > $north_edge} {
    set name north
  } else {
    set name lookup
    set best Inf
    foreach region [lrange $regions 0 2] {
      set middle [expr {([dict get $region bottom] + [dict get $region top]) / 2.0}]
      if {abs($y - $middle) < $best} {
        set best [expr {abs($y - $middle)}]
        set name [dict get $region name]
      }
    }
  }
  if {$inverted} {
    dict lappend inverted_loads $name [list $iterm $x $y]
  } else {
    dict lappend loads $name [list $iterm $x $y]
  }
}

# Earlier distribution
# Synthesis drives the sinks through an inverter pair and the floorplan's repair adds buffers and
# inverter pairs, which remove_buffers would leave. So every sink is disconnected, and the cells left
# without loads are deleted with their nets.
set old_nets {}
foreach inst $old_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      if {[llength [[$iterm getNet] getBTerms]] > 0} {
        utl::error FLW 166 "The core reset reaches a port through [$inst getName]."
      }
      lappend old_nets [$iterm getNet]
    }
  }
}
foreach sink $sinks {
  [lindex $sink 0] disconnect
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Buffer or inverter near a point, with a new output net
proc place_cell {name master point input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [free_point {*}$point] x y
  set cell_master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell_master $name]
  $inst setLocation [expr {int($x * $dbu) - [$cell_master getWidth] / 2}] [expr {int($y * $dbu) - [$cell_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  if {$input != {}} {
    [$inst findITerm A] connect $input
  }
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] connect $output
  lappend ::reset_tree_cells $inst
  return $output
}

proc centroid {loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# Compact groups, halved across the wider side in proportion to the groups on each side
proc split_loads {loads parts} {
  if {$parts <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set first [expr {$parts / 2}]
  set count [expr {int(ceil([llength $loads] * $first / double($parts)))}]
  return [concat [split_loads [lrange $sorted 0 [expr {$count - 1}]] $first] \
    [split_loads [lrange $sorted $count end] [expr {$parts - $first}]]]
}

# Buffer levels below a net of this many loads
proc tree_levels {count} {
  set levels 0
  set reach $::reset_fanout
  while {$reach < $count} {
    set reach [expr {$reach * $::reset_fanout}]
    incr levels
  }
  return $levels
}

# Fanout-limited tree, each buffer at its group's centroid
proc drive {net loads prefix} {
  set count [llength $loads]
  set levels [tree_levels $count]
  if {$levels == 0} {
    foreach load $loads {
      [lindex $load 0] connect $net
    }
    return 0
  }
  set parts [expr {int(ceil($count / pow($::reset_fanout, $levels)))}]
  set index 0
  set depth 0
  foreach group [split_loads $loads $parts] {
    if {$group == {}} {
      continue
    }
    set name ${prefix}_[incr index]
    set master [expr {[llength $group] <= $::reset_fanout ? $::env(RESET_LEAF_BUFFER) : $::env(RESET_TREE_BUFFER)}]
    set output [place_cell $name $master [centroid $group] $net]
    set depth [expr {max($depth, 1 + [drive $output $group $name])}]
  }
  return $depth
}

# Shortest three-piece route clear of the macros
proc crosses {x0 y0 x1 y1} {
  foreach macro $::reset_macros {
    lassign $macro orient xlo ylo xhi yhi
    if {max($x0, $x1) > $xlo && min($x0, $x1) < $xhi && max($y0, $y1) > $ylo && min($y0, $y1) < $yhi} {
      return 1
    }
  }
  return 0
}
proc trunk_route {from to} {
  set core_box $::reset_core_box
  lassign $from x0 y0
  lassign $to x1 y1
  set offset [expr {$::reset_halo + 5.0}]
  set columns [list $x0 $x1]
  set rows [list $y0 $y1]
  foreach macro $::reset_macros {
    lassign $macro orient xlo ylo xhi yhi
    lappend columns [expr {$xlo - $offset}] [expr {$xhi + $offset}]
    lappend rows [expr {$ylo - $offset}] [expr {$yhi + $offset}]
  }
  set best {}
  set best_length Inf
  foreach column $columns {
    set column [expr {min(max($column, [lindex $core_box 0] + 5.0), [lindex $core_box 2] - 5.0)}]
    set route [list $from [list $column $y0] [list $column $y1] $to]
    set length [expr {abs($column - $x0) + abs($y1 - $y0) + abs($x1 - $column)}]
    if {$length < $best_length && ![crosses $x0 $y0 $column $y0] && ![crosses $column $y0 $column $y1] &&
        ![crosses $column $y1 $x1 $y1]} {
      set best $route
      set best_length $length
    }
  }
  foreach row $rows {
    set row [expr {min(max($row, [lindex $core_box 1] + 5.0), [lindex $core_box 3] - 5.0)}]
    set route [list $from [list $x0 $row] [list $x1 $row] $to]
    set length [expr {abs($row - $y0) + abs($x1 - $x0) + abs($y1 - $row)}]
    if {$length < $best_length && ![crosses $x0 $y0 $x0 $row] && ![crosses $x0 $row $x1 $row] &&
        ![crosses $x1 $row $x1 $y1]} {
      set best $route
      set best_length $length
    }
  }
  if {$best == {}} {
    utl::error FLW 162 "No reset trunk route from $from to $to clear of the macros."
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

# Trunk source
# The synchronizer's mux drives only the first buffer of each run, placed beside it.
set root [[$reset_source findITerm X] getNet]
set source_box [$reset_source getBBox]
set source_point [list [expr {([$source_box xMin] + [$source_box xMax]) / 2.0 / $dbu}] \
  [expr {([$source_box yMin] + [$source_box yMax]) / 2.0 / $dbu}]]
set spacing $::env(RESET_TRUNK_SPACING)

set report [open $::env(REPORTS_DIR)/reset_tree.rpt w]
puts $report [format "source %s at (%.0f, %.0f), %d sinks, %d earlier buffers and inverters removed" \
  $::reset_source_cell {*}$source_point [llength $sinks] [llength $old_cells]]
set built {}
set tree_cells {}
foreach region $regions {
  set name [dict get $region name]
  set region_loads [expr {[dict exists $loads $name] ? [dict get $loads $name] : {}}]
  set region_inverted [expr {[dict exists $inverted_loads $name] ? [dict get $inverted_loads $name] : {}}]
  set count [expr {[llength $region_loads] + [llength $region_inverted]}]
  if {$count == 0} {
    puts $report "region $name: no sinks"
    utl::info FLW 163 "Reset tree, $name: no sinks."
    continue
  }
  set ::reset_tree_cells {}

  # Tap at the channel's middle or the sinks' centroid
  lassign [centroid [concat $region_loads $region_inverted]] tap_x tap_y
  if {[dict get $region kind] == "channel"} {
    set tap_x [expr {min(max($tap_x, [dict get $region left] + $halo), [dict get $region right] - $halo)}]
    set tap_y [expr {([dict get $region bottom] + [dict get $region top]) / 2.0}]
  }
  set tap [free_point $tap_x $tap_y]

  # Trunk run to the tap
  lassign [trunk_route $source_point $tap] route length
  set stages [expr {max(1, int(ceil($length / $spacing)))}]
  set net $root
  for {set i 0} {$i <= $stages} {incr i} {
    set net [place_cell reset_trunk_${name}_$i $::env(RESET_TRUNK_BUFFER) [along $route [expr {$length * $i / $stages}]] $net]
  }
  set trunk_cells [llength $::reset_tree_cells]

  # Inverted loads behind one inverter
  if {$region_inverted != {}} {
    set point [centroid $region_inverted]
    set output [place_cell reset_invert_$name $::env(RESET_TREE_INVERTER) $point {}]
    drive $output $region_inverted reset_invert_$name
    lappend region_loads [list [[$block findInst reset_invert_$name] findITerm A] {*}$point]
  }

  set levels [drive $net $region_loads reset_tree_$name]
  lappend tree_cells {*}$::reset_tree_cells
  dict set built $name [dict create sinks $count trunk $trunk_cells cells [llength $::reset_tree_cells] \
    levels $levels length $length tap $tap]
}
global_connect

# Only the cells are kept from repair, not the nets. The router's repair buffers every net that
# reaches a reset pin against crosstalk (about 150 buffers on this tree at placement), and the ECO
# must still be able to mend slew and load on the routed tree.
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}

# Latency per region on placement estimates
estimate_parasitics -placement
proc latest_arrival {pins} {
  set latest -Inf
  foreach pin [get_pins $pins] {
    foreach property {arrival_max_rise arrival_max_fall} {
      set arrival [get_property $pin $property]
      if {$arrival != {} && [string is double $arrival] && $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}
set start [latest_arrival $::reset_source_cell/X]
set total 0
dict for {name figures} $built {
  set pins {}
  foreach load [concat [expr {[dict exists $loads $name] ? [dict get $loads $name] : {}}] \
      [expr {[dict exists $inverted_loads $name] ? [dict get $inverted_loads $name] : {}}]] {
    set iterm [lindex $load 0]
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set latency [expr {[latest_arrival $pins] - $start}]
  set total [expr {$total + [dict get $figures cells]}]
  set line [format "%s: %d sinks, %d buffers (trunk %d over %.0f um, tree %d levels), worst latency %.3f ns" $name \
    [dict get $figures sinks] [dict get $figures cells] [dict get $figures trunk] [dict get $figures length] \
    [dict get $figures levels] $latency]
  puts $report "region $line, tap at ([format "%.0f, %.0f" {*}[dict get $figures tap]])"
  utl::info FLW 164 "Reset tree, $line."
}
close $report
utl::info FLW 165 "Reset tree: [llength $sinks] sinks, $total buffers and inverters in place of [llength $old_cells]."

# Floorplan and scan check of the placed design against the flow's settings and the plan's
# targets: outline and utilization, keep-outs, pad sides, macro orientation, scan chains and
# routing layers. Run in openroad with PLACED (the placed DEF without .def) and LEFS set.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/pads.tcl
source $flow_dir/scan.tcl

set failures 0
proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# Settings as the flow's make include gives them
set settings [dict create]
set channel [open $flow_dir/config.mk]
set text [read $channel]
regsub -all {\\\n\s*} $text " " text
foreach line [split $text \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict for {known known_value} $settings {
      set value [string map [list "\$($known)" $known_value] $value]
    }
    dict set settings $name [string trim $value]
  }
}
close $channel

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PLACED).def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline: a square die set by the pads alone, and utilization under the 52% start
set south [dict get $pad_edges south]
set gaps 0
for {set i 1} {$i < [llength $south]} {incr i} {
  if {[regexp {VDD|VSS} [lindex $south $i]] || [regexp {VDD|VSS} [lindex $south [expr {$i - 1}]]]} {
    incr gaps
  }
}
set pad_limited [expr {[llength $south] * 80 + $gaps * $supply_pad_spacing + 2 * (180 + $pad_ring_offset)}]
check {[$die dx] == [$die dy]} "die is square: [um [$die dx]] by [um [$die dy]] um"
check {abs([um [$die dx]] - $pad_limited) < 1} "die follows the south pads: [um [$die dx]] um for $pad_limited um"
check {"[um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]" == [join [lmap v [dict get $settings DIE_AREA] {expr {double($v)}}]]} \
  "die as DIE_AREA"
set utilization [expr {100 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
check {$utilization <= 52} [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2) at most 52%%" $utilization $cell_area $macro_area]

# Keep-outs: a hard blockage over each macro's halo, free of cells
set halo [lindex [dict get $settings MACRO_PLACE_HALO] 0]
set margin [expr {int($halo * $dbu)}]
set bare {}
foreach inst $macros {
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {![$blockage isSoft] && [$b xMin] <= [$box xMin] - $margin && [$b yMin] <= [$box yMin] - $margin \
        && [$b xMax] >= [$box xMax] + $margin && [$b yMax] >= [$box yMax] + $margin} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend bare [$inst getName]
  }
}
check {$bare == {}} "halo of $halo um blocked around each of [llength $macros] macros $bare"

# Cells stand where global placement left them, so the halos are judged on a legalized copy
detailed_placement
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
    continue
  }
  set c [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$c xMax] > [$box xMin] - $margin && [$c xMin] < [$box xMax] + $margin \
        && [$c yMax] > [$box yMin] - $margin && [$c yMin] < [$box yMax] + $margin} {
      incr intruders
    }
  }
}
check {$intruders == 0} "no cell within a halo ($intruders found)"
set west_free [tcl::mathfunc::min {*}[lmap m $macros {expr {[um [[$m getBBox] xMin]] - [um [$core xMin]]}}]]
# The banks leave a 40 um corridor at the east edge for the east pads' wires (run flow-04), so the
# west column is 350 um rather than the plan's first 390
check {$west_free >= 340} [format "west column free of macros: %.1f um" $west_free]

# Macros: R0 with pins down over a channel, MX with pins up below it
set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
check {$turned == {}} "macros in R0 or MX only $turned"
foreach upper $macros {
  if {[$upper getOrient] != "R0"} {
    continue
  }
  set a [$upper getBBox]
  set facing {}
  foreach lower $macros {
    set b [$lower getBBox]
    if {[$lower getOrient] == "MX" && [$b yMax] < [$a yMin] && [$b xMin] < [$a xMax] && [$a xMin] < [$b xMax]} {
      lappend facing [um [expr {[$a yMin] - [$b yMax]}]]
    }
  }
  set channel_width [expr {$facing == {} ? 0 : [tcl::mathfunc::min {*}$facing]}]
  check {$channel_width >= 100 && $channel_width <= 120} \
    [format "[$upper getName] faces an MX row across a %.1f um channel (100 to 120)" $channel_width]
  set mouths 0
  foreach blockage [$block getBlockages] {
    set m [$blockage getBBox]
    if {[$blockage isSoft] && [$m yMin] >= [$a yMin] - int(120 * $dbu) && [$m yMax] <= [$a yMin]} {
      incr mouths
    }
  }
  check {$mouths >= 2} "soft blockages at the mouths of the channel under [$upper getName]: $mouths"
}

# Pads: each on its edge, in the table's order
dict for {edge names} $pad_edges {
  set positions {}
  set astray {}
  foreach name $names {
    if {[dict exists $supply_masters $name]} {
      continue
    }
    set box [[pad_of_port $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [dict create south $y north [expr {[$die yMax] - $y}] west $x east [expr {[$die xMax] - $x}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    if {$nearest != $edge} {
      lappend astray "$name ($nearest)"
    }
    lappend positions [expr {$edge in {south north} ? $x : $y}]
  }
  check {$astray == {}} "[llength $positions] signal pads on the $edge edge $astray"
  check {$positions == [lsort -integer $positions]} "$edge pads in the table's order"
}

# Scan: each chain from host_addr[i] through scan inputs to the mux before host_rdata[i]
set chain_count [dict get $settings SCAN_CHAINS]
set flops [dict create]
set plain 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[is_scan_flop $inst]} {
    dict set flops [$inst getName] 0
  } elseif {[dict exists [scan_twins] [[$inst getMaster] getName]]} {
    incr plain
  }
}
check {$plain == 0} "every flop is a scan flop ($plain plain)"
set lengths [dict create]
for {set i 0} {$i < $chain_count} {incr i} {
  set chain [scan_chain $i]
  if {$chain == {}} {
    check 0 "chain $i starts at host_addr\[$i\]"
    continue
  }
  foreach inst $chain {
    dict set flops [$inst getName] 1
  }
  set net [[[lindex $chain end] findITerm Q] getNet]
  set forks 0
  foreach inst $chain {
    set loads 0
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] == "SCD"} {
        incr loads
      }
    }
    if {$loads > 1} {
      incr forks
    }
  }
  check {$forks == 0} "chain $i: one scan input on each flop's output ($forks forks)"
  set mux [[net_driver [pad_core_net host_rdata\[$i\]]] getInst]
  set reaches 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] == $mux} {
      set reaches 1
    }
  }
  check {$reaches} "chain $i runs from host_addr\[$i\] to host_rdata\[$i\] over [llength $chain] flops"
  set order [lmap inst $chain {falling_edge_flop $inst}]
  check {$order == [lsort -decreasing $order]} "chain $i has its [llength [lsearch -all $order 1]] falling-edge flops first"
  check {![synchronizer_first_stage [lindex $chain end]]} "chain $i ends on [[lindex $chain end] getName], no synchronizer's first stage"
  set domains [lsort -unique [lmap inst $chain {flop_clock_domain $inst}]]
  check {[llength $domains] == 1} "chain $i keeps to one clock domain ($domains)"
  dict lappend lengths [lindex $domains 0] [llength $chain]
}
set missed [llength [lsearch -all [dict values $flops] 0]]
check {$missed == 0} "every scan flop is on a chain ($missed off)"
dict for {domain domain_lengths} $lengths {
  check {[tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths] <= 1} \
    "chains of $domain balanced: $domain_lengths"
}

# Routing layers: signals on Metal1 to Metal5, nothing of theirs above (the ports sit on the pads)
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  check {[dict get $settings $name] in $signal_layers} "$name [dict get $settings $name] among Metal1 to Metal5"
}
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getName] ni $signal_layers} {
        incr high
      }
    }
  }
}
check {$high == 0} "no signal wire above Metal5 ($high found)"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all pass"

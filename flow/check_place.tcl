# Placed design against the flow's own rules: every endpoint timed, every constraint matched,
# every macro legal, every supply pin on the grid. A failure stops the flow.

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints: the flow's SDC as written, with every object query that finds nothing counted
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query strict_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [strict_QUERY {*}$args]
    if {$found == {} && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename strict_$query $query
}
foreach item $unmatched {
  fail "constraint matches nothing: $item"
}

# Endpoints: the timer's own check, which prints nothing when all are constrained
set report $::env(PLACED).unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $report
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[get_ports -quiet $name] != {}} {
      lappend clock_ports $name
    }
  }
}
set channel [open $report]
set endpoints {}
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  # A forwarded clock's output port carries its generated clock and needs no output delay
  if {$line == {} || [string match "Warning: There are *" $line] || $line in $clock_ports} {
    continue
  }
  lappend endpoints $line
}
close $channel
if {$endpoints != {}} {
  fail "unconstrained endpoints:\n[join $endpoints \n]"
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, R0 or MX, apart
set core [$block getCoreArea]
set grid [expr {int([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name is in [$inst getOrient], not R0 or MX"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name reaches outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Supplies: every supply pin on a supply net, and each core net one grid that reaches every
# macro and pad; the cells join the rails only once legalized
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net -error_file $::env(PLACED).$net.grid.rpt} message]} {
    fail "grid of $net: $message"
  }
}

# Figures for the run record, on placement estimates of the wires
estimate_parasitics -placement
set figures [open $::env(PLACED).figures w]
puts $figures [format "wns_ns %.3f\ntns_ns %.3f\nhold_ns %.3f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $figures

if {$failures != {}} {
  utl::error FLW 40 "[llength $failures] placement checks failed."
}
utl::info FLW 41 "Placement checks pass: constraints, endpoints, [llength $macros] macros, supplies."

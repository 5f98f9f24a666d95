# Core clock balance again on the global routes, at the slow corner's maximum RC
# Behind the tree, every clock wire is estimated at one resistance per um. The router takes the long
# nets to the SRAM clock pins and the branches on the upper layers, so once routed those pins came out
# up to 0.16 ns earlier than estimated, and one leaf 250 um from its driver 0.09 ns later than the
# rest of its branch (run signoff-04, 0.583 ns of skew). Here the late leaves get a stronger driver
# and the SRAM clock pins are brought into their window again, on global-route parasitics.

source [file join [file dirname [info script]] clock_sinks.tcl]
source [file join [file dirname [info script]] clock_delay.tcl]

set block [ord::get_db_block]
set port $::env(CLOCK_BALANCE_PORT)
set ::clock_delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set ::clock_balance_cells 0
global_route -start_incremental
estimate_parasitics -global_routing

# Registers and SRAM clock pins, with each register's leaf driver
proc register_arrivals {port} {
  set arrivals {}
  foreach sink [clock_sinks $port] {
    lassign $sink name branch macro
    if {!$macro} {
      lappend arrivals [sink_arrival $name]
    }
  }
  return [lsort -real $arrivals]
}
proc leaf_latest {net} {
  set latest -Inf
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[$iterm getInst] isBlock]} {
      set latest [expr {max($latest, [sink_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]])}]
    }
  }
  return $latest
}
set arrivals [register_arrivals $port]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
utl::info FLW 94 [format "Core clock on global routes: registers from %.3f to %.3f ns, median %.3f ns." \
  [lindex $arrivals 0] [lindex $arrivals end] $median]

# Late leaves of this clock alone: a leaf whose latest register is more than CLOCK_LEAF_LATE after the median takes the
# next larger buffer of the tree's list, kept only where its latest register comes earlier
set sizes {}
foreach name $::env(CLOCK_LEAF_BUFFERS) {
  lappend sizes [[ord::get_db] findMaster $name]
}
set leaves [dict create]
foreach sink [clock_sinks $port] {
  lassign $sink name branch macro
  if {!$macro} {
    lassign [split $name /] inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    dict set leaves [$net getName] $net
  }
}
set resized 0
foreach net [dict values $leaves] {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == {}} {
    continue
  }
  set latest [leaf_latest $net]
  while {$latest > $median + $::env(CLOCK_LEAF_LATE)} {
    set index [lsearch -exact $sizes [$driver getMaster]]
    if {$index < 0 || $index + 1 >= [llength $sizes]} {
      break
    }
    set before [$driver getMaster]
    $driver swapMaster [lindex $sizes [expr {$index + 1}]]
    estimate_parasitics -global_routing
    set after [leaf_latest $net]
    if {$after >= $latest} {
      $driver swapMaster $before
      estimate_parasitics -global_routing
      break
    }
    incr resized
    set latest $after
  }
}

# SRAM clock pins into their window below the latest register
set arrivals [register_arrivals $port]
set latest_register [lindex $arrivals end]
set srams {}
foreach sink [clock_sinks $port] {
  lassign $sink name branch macro
  if {$macro} {
    lappend srams $name
  }
}
set floor [expr {$latest_register - $::env(CLOCK_SRAM_LEAD)}]
set ceiling [expr {$latest_register - $::env(CLOCK_SRAM_LEAD_MIN)}]
utl::info FLW 104 [format "Useful skew: SRAM clock pins %.2f to %.2f ns ahead of the latest register, for the SRAM reads, which bind; their inputs have slack to spare." \
  $::env(CLOCK_SRAM_LEAD_MIN) $::env(CLOCK_SRAM_LEAD)]
set pin_ceilings [dict create]
foreach name $srams {
  set pin_ceiling [sram_pin_ceiling $name $ceiling $::env(CLOCK_SRAM_READ_LEAD)]
  dict set pin_ceilings $name $pin_ceiling
  lead_sram_pins [list $name] [expr {min($floor, $pin_ceiling)}] $pin_ceiling \
    [list $::clock_delay_master [[ord::get_db] findMaster $::env(CLOCK_SRAM_DELAY_CELL)]] {estimate_parasitics -global_routing}
}

# Pins that the tree's delay cells now hold past their ceiling lose those cells again
foreach name $srams {
  lassign [split $name /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  while {[sink_arrival $name] > [dict get $pin_ceilings $name]} {
    set padded [$iterm getNet]
    set cell {}
    foreach pin [$padded getITerms] {
      if {[$pin isOutputSignal] && [string match clock_delay_* [[$pin getInst] getName]]} {
        set cell [$pin getInst]
      }
    }
    if {$cell == {} || [llength [$padded getITerms]] != 2} {
      break
    }
    undo_delay $iterm [[$cell findITerm A] getNet]
    estimate_parasitics -global_routing
  }
}

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

set arrivals [register_arrivals $port]
set low Inf
set high -Inf
foreach name $srams {
  set low [expr {min($low, [sink_arrival $name])}]
  set high [expr {max($high, [sink_arrival $name])}]
}
utl::info FLW 95 [format "Core clock on global routes: %d leaf drivers resized, %d delay cells added or removed (net), registers from %.3f to %.3f ns, SRAM clock pins from %.3f to %.3f ns, skew %.3f ns." \
  $resized $::clock_balance_cells [lindex $arrivals 0] [lindex $arrivals end] $low $high \
  [expr {max([lindex $arrivals end], $high) - min([lindex $arrivals 0], $low)}]]

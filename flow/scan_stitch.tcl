# Scan chains: host_addr[i] feeds chain i, whose last flop feeds the scan-out mux of host_rdata[i].
# Flops are taken in a serpentine order over horizontal bands, so that each chain stays in
# one strip of the core, and falling-edge flops lead each chain.

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

set flops {}
set unplaced 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
}

# A first placement gives the flops their places, when the flow has not made one
if {$unplaced > 0} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# Serpentine order: bands of the core from south to north, west to east in even bands
set core [$block getCoreArea]
set band_height [expr {[$core dy] / (2 * $chain_count)}]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set band [expr {min(($y - [$core yMin]) / $band_height, 2 * $chain_count - 1)}]
  set along [expr {$band % 2 ? [$core xMax] - $x : $x}]
  lappend keyed [list $inst [expr {$band * 100000000 + $along}] [falling_edge_flop $inst]]
}
set keyed [lsort -integer -index 1 $keyed]

set falling {}
set rising {}
foreach entry $keyed {
  if {[lindex $entry 2]} {
    lappend falling [lindex $entry 0]
  } else {
    lappend rising [lindex $entry 0]
  }
}

# Chain lengths differ by one flop at most
set total [llength $flops]
set falling_taken 0
set rising_taken 0
set chains {}
for {set i 0} {$i < $chain_count} {incr i} {
  set length [expr {($total * ($i + 1)) / $chain_count - ($total * $i) / $chain_count}]
  set falling_end [expr {([llength $falling] * ($i + 1)) / $chain_count}]
  set head [lrange $falling $falling_taken [expr {$falling_end - 1}]]
  set falling_taken $falling_end
  set rising_count [expr {max(0, $length - [llength $head])}]
  set tail [lrange $rising $rising_taken [expr {$rising_taken + $rising_count - 1}]]
  incr rising_taken $rising_count
  lappend chains [concat $head $tail]
}
set leftover [lrange $rising $rising_taken end]
if {$leftover != {}} {
  lset chains end [concat [lindex $chains end] $leftover]
}

# No chain ends on a synchronizer's first stage, whose output must reach only its second
proc move_first_stage_off_tail {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    set inst [lindex $chain $i]
    if {![synchronizer_first_stage $inst] && ($i == $last || ![falling_edge_flop $inst])} {
      break
    }
  }
  if {$i < 0} {
    utl::error FLW 32 "A scan chain holds only synchronizer first stages."
  }
  if {$i != $last} {
    set moved [lindex $chain $i]
    set chain [lreplace $chain $i $i]
    lappend chain $moved
  }
  return $chain
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set i 0} {$i < $chain_count} {incr i} {
  set chain [move_first_stage_off_tail [lindex $chains $i]]
  set net [pad_core_net host_addr\[$i\]]
  set falling_count 0
  foreach inst $chain {
    set input [$inst findITerm SCD]
    $input disconnect
    $input connect $net
    set net [flop_output_net $inst]
    incr falling_count [falling_edge_flop $inst]
  }

  set scan_out [scan_out_pin $i]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  drop_unloaded_tie $tie_net

  puts $report "chain $i host_addr\[$i\] -> host_rdata\[$i\] flops [llength $chain] falling $falling_count first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
}
close $report
utl::info FLW 33 "Scan: $total flops in $chain_count chains, [llength $falling] on the falling edge."

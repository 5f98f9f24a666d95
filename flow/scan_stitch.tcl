# Scan chains: host_addr[i] feeds chain i, whose last flop feeds the scan-out mux of host_rdata[i].
# Each chain keeps to one clock domain of the functional modes, so that its scan paths are
# ordinary paths of that clock there and no chain crosses between clocks. Inside a domain the
# flops are taken in a serpentine order over horizontal bands, and falling-edge flops lead.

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
  lappend keyed [list $inst [expr {$band * 100000000 + $along}]]
}
set keyed [lsort -integer -index 1 $keyed]

# Domains by the clock pad that reaches each flop with test_mode at 0, largest first
set members [dict create]
foreach entry $keyed {
  set inst [lindex $entry 0]
  dict lappend members [flop_clock_domain $inst] $inst
}
set sizes [lmap domain [lsort [dict keys $members]] {list $domain [llength [dict get $members $domain]]}]
set domains [lmap entry [lsort -integer -decreasing -index 1 $sizes] {lindex $entry 0}]
if {[llength $domains] > $chain_count} {
  utl::error FLW 35 "[llength $domains] clock domains need more than $chain_count scan chains."
}

# One chain for each domain, and each further chain to the domain whose chains are longest
set shares [dict create]
foreach domain $domains {
  dict set shares $domain 1
}
for {set i [llength $domains]} {$i < $chain_count} {incr i} {
  set longest {}
  set longest_length 0
  foreach domain $domains {
    set share [dict get $shares $domain]
    set length [expr {([llength [dict get $members $domain]] + $share - 1) / $share}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# Chains of one domain differ by one flop at most, and share its falling-edge flops
set chains {}
set chain_domains {}
foreach domain $domains {
  set falling {}
  set rising {}
  foreach inst [dict get $members $domain] {
    if {[falling_edge_flop $inst]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set total [llength [dict get $members $domain]]
  set count [dict get $shares $domain]
  set falling_taken 0
  set rising_taken 0
  set first [llength $chains]
  for {set i 0} {$i < $count} {incr i} {
    set length [expr {($total * ($i + 1)) / $count - ($total * $i) / $count}]
    set falling_end [expr {([llength $falling] * ($i + 1)) / $count}]
    set head [lrange $falling $falling_taken [expr {$falling_end - 1}]]
    set falling_taken $falling_end
    set rising_count [expr {max(0, $length - [llength $head])}]
    set tail [lrange $rising $rising_taken [expr {$rising_taken + $rising_count - 1}]]
    incr rising_taken $rising_count
    lappend chains [concat $head $tail]
    lappend chain_domains $domain
  }
  set leftover [lrange $rising $rising_taken end]
  if {$leftover != {}} {
    lset chains end [concat [lindex $chains end] $leftover]
  }
}

# No chain ends on a synchronizer's first stage, whose output must reach only its second. The
# nearest flop before it of the same edge takes the end instead.
proc move_first_stage_off_tail {chain} {
  set last [expr {[llength $chain] - 1}]
  set last_falling [falling_edge_flop [lindex $chain end]]
  for {set i $last} {$i >= 0} {incr i -1} {
    set inst [lindex $chain $i]
    if {![synchronizer_first_stage $inst] && [falling_edge_flop $inst] == $last_falling} {
      break
    }
  }
  if {$i < 0} {
    utl::error FLW 32 "A scan chain ends on a synchronizer's first stage and has no flop of its edge to end on instead."
  }
  if {$i != $last} {
    set moved [lindex $chain $i]
    set chain [lreplace $chain $i $i]
    lappend chain $moved
  }
  return $chain
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set summary {}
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

  set domain [lindex $chain_domains $i]
  dict lappend summary $domain [llength $chain]
  puts $report "chain $i $domain host_addr\[$i\] -> host_rdata\[$i\] flops [llength $chain] falling $falling_count first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
}
close $report
utl::info FLW 33 "Scan: [llength $flops] flops in $chain_count chains by clock domain: [join [lmap {domain lengths} $summary {list $domain $lengths}] {, }]."

# Spare cells for metal-only fixes, placed in groups over the logic after detailed placement
#
# The core is cut into tiles, and each tile gets groups in proportion to its logic cells, with each control
# unit's flops counting as SPARE_CONTROL_WEIGHT cells, since a fix is most likely there. A group stands at
# the centre of its tile's logic. Its flops take the clock of the domain that has the most flops in the
# tile, before the tree is built, so the tree builder counts them as sinks. Every input is tied low, so a
# gate's output is constant and a flop is held in reset. The gates and ties are kept from every repair, and
# all spares are fixed once detailed placement has made them legal (flow/place_repair.tcl).

source [file join [file dirname [info script]] scan.tcl]

proc value_or {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

set block [ord::get_db_block]
set db [ord::get_db]
set tile $::env(SPARE_TILE)
set group_cells $::env(SPARE_GROUP)
set tie_fanout $::env(SPARE_TIE_FANOUT)

# logic cells and control flops by tile
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set units_per_um [$block getDbUnitsPerMicron]
set tile_dbu [expr {round($tile * $units_per_um)}]
set columns [expr {int(ceil(double([$core xMax] - $core_x) / $tile_dbu))}]
set rows [expr {int(ceil(double([$core yMax] - $core_y) / $tile_dbu))}]
set weights [dict create]
set sums [dict create]
set domain_flops [dict create]
set clock_loads [dict create]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE" || [string match sg13g2_fill* [$master getName]]
      || [string match sg13g2_tie* [$master getName]]} {
    continue
  }
  incr logic_cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {min($columns - 1, max(0, ($x - $core_x) / $tile_dbu))}] \
    [expr {min($rows - 1, max(0, ($y - $core_y) / $tile_dbu))}]]
  set weight 1.0
  set clock [$inst findITerm CLK]
  if {$clock != "NULL" && [$clock getNet] != "NULL" && ![falling_edge_flop $inst]} {
    set domain [flop_clock_domain $inst]
    dict incr domain_flops [list $key $domain]
    dict incr clock_loads [list $domain [[$clock getNet] getName]]
    foreach pattern $::env(SPARE_CONTROL_UNITS) {
      if {[string match $pattern [$inst getName]]} {
        set weight $::env(SPARE_CONTROL_WEIGHT)
        break
      }
    }
  }
  dict set weights $key [expr {[value_or $weights $key 0.0] + $weight}]
  lassign [value_or $sums $key {0 0 0}] sum_x sum_y count
  dict set sums $key [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
}

# Each domain's clock net: the net that most of its rising-edge flops share
set domain_clock [dict create]
set domain_load [dict create]
dict for {pair loads} $clock_loads {
  lassign $pair domain net
  if {$loads > [value_or $domain_load $domain 0]} {
    dict set domain_load $domain $loads
    dict set domain_clock $domain $net
  }
}

# Groups: SPARE_SHARE of the logic cells, shared out by weight with the largest remainders
set tied 0
foreach {kind cell} $group_cells {
  foreach mterm [[$db findMaster $cell] getMTerms] {
    if {[$mterm getIoType] == "INPUT" && [$mterm getSigType] == "SIGNAL" && [$mterm getName] != "CLK"} {
      incr tied
    }
  }
}
set group_size [expr {[llength $group_cells] / 2 + ($tied + $tie_fanout - 1) / $tie_fanout}]
set spare_total [expr {round($::env(SPARE_SHARE) * $logic_cells)}]
set group_total [expr {max(1, round(double($spare_total) / $group_size))}]
set weight_total 0.0
dict for {key weight} $weights {
  set weight_total [expr {$weight_total + $weight}]
}
set shares {}
set given 0
dict for {key weight} $weights {
  set exact [expr {$group_total * $weight / $weight_total}]
  set whole [expr {int($exact)}]
  incr given $whole
  lappend shares [list $key $whole [expr {$exact - $whole}]]
}
set shares [lsort -real -decreasing -index 2 $shares]
for {set i 0} {$i < $group_total - $given} {incr i} {
  lset shares $i 1 [expr {[lindex $shares $i 1] + 1}]
}

# A group's first flop takes the domain with the most flops in its tile, and its second flop the next
# domain where that has SPARE_DOMAIN_FLOPS or more there. A domain left with fewer than SPARE_DOMAIN_MIN
# spare flops gets one more group, both flops its own, at the tile of most of its flops.
proc tile_domains {key} {
  upvar 1 domain_clock domain_clock domain_flops domain_flops
  set counts {}
  dict for {domain net} $domain_clock {
    lappend counts [list $domain [value_or $domain_flops [list $key $domain] 0]]
  }
  set counts [lsort -integer -decreasing -index 1 $counts]
  set first [lindex $counts 0 0]
  if {[lindex $counts 0 1] == 0} {
    set first core_clk
  }
  set second $first
  if {[lindex $counts 1 1] >= $::env(SPARE_DOMAIN_FLOPS)} {
    set second [lindex $counts 1 0]
  }
  return [list $first $second]
}
set group_domains {}
foreach share $shares {
  lassign $share key count
  for {set i 0} {$i < $count} {incr i} {
    lappend group_domains [list $key [tile_domains $key]]
  }
}
set domain_count [dict create]
foreach group $group_domains {
  foreach domain [lindex $group 1] {
    dict incr domain_count $domain
  }
}
dict for {domain net} $domain_clock {
  if {[value_or $domain_count $domain 0] < $::env(SPARE_DOMAIN_MIN)} {
    set best {}
    set most 0
    dict for {pair flops} $domain_flops {
      lassign $pair key flop_domain
      if {$flop_domain == $domain && $flops > $most} {
        set most $flops
        set best $key
      }
    }
    lappend group_domains [list $best [list $domain $domain]]
  }
}

# A tie net with more loads than SPARE_TIE_FANOUT takes a further tie cell
proc tie_input {iterm prefix} {
  upvar 1 block block db db tie_fanout tie_fanout tie_net tie_net tie_count tie_count tie_place tie_place
  if {$tie_net == "NULL" || [llength [$tie_net getITerms]] > $tie_fanout} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tie_lo$tie_count]
    $tie setLocation {*}$tie_place
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block ${prefix}_low$tie_count]
    [$tie findITerm L_LO] connect $tie_net
    incr tie_count
  }
  $iterm connect $tie_net
}

set index 0
set placed_by_key [dict create]
set flops_by_domain [dict create]
foreach group $group_domains {
  lassign $group key domains
  set flop 0
  lassign [dict get $sums $key] sum_x sum_y count
  # groups that share a tile stand apart along its rows
  set offset [value_or $placed_by_key $key 0]
  dict incr placed_by_key $key
  set x [expr {$sum_x / $count + $offset * round(20 * $units_per_um)}]
  set y [expr {$sum_y / $count}]
  set prefix [format "spare_%03d" $index]
  set tie_net NULL
  set tie_count 0
  set tie_place [list $x $y]
  foreach {kind cell} $group_cells {
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_$kind]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] == "CLK"} {
        set domain [lindex $domains $flop]
        incr flop
        $iterm connect [$block findNet [dict get $domain_clock $domain]]
      } else {
        tie_input $iterm $prefix
      }
    }
    if {[$inst findITerm CLK] != "NULL"} {
      dict incr flops_by_domain $domain
    }
  }
  incr index
}
global_connect

# Gates, ties and tie nets are kept from every repair; a flop kept so would stop the tree builder
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] == "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set spares [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]]
set share [format %.2f [expr {100.0 * $spares / $logic_cells}]]
utl::info FLW 220 "Spares: $index groups, $spares cells for $logic_cells logic cells ($share%); flops by domain: $flops_by_domain."

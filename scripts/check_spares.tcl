# Spare cells of a placed or routed database against the plan: the groups of the flow's mix and share, every
# input but a flop's clock tied low by a spare tie cell, at least two flops on each clock domain's tree, and
# every spare fixed, kept from repair, of its own cell and where the first detailed placement put it.
# Run in the router's shell with DATABASE; PLACES_OUT writes the spares' places, and PLACES_REFERENCE
# compares them with such a file.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/scan.tcl

# A flop's clock domain: the pad that reaches its clock pin through the tree's buffers and delay cells and the
# functional input of each test clock mux, or nothing
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 100 && $net != "NULL"} {incr step} {
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      return {}
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[[$cell getMaster] isPad]} {
      return [[lindex [[[$cell findITerm pad] getNet] getBTerms] 0] getName]
    }
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      set net [[$cell findITerm A] getNet]
      continue
    }
    set input [functional_mux_input $cell]
    if {$input == {}} {
      return {}
    }
    set net [[$cell findITerm $input] getNet]
  }
  return {}
}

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
close $channel
regsub -all {\\\n\s*} $text " " text
foreach line [split $text \n] {
  if {[regexp {^export\s+(SPARE_\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
foreach name {SPARE_GROUP SPARE_SHARE SPARE_DOMAIN_MIN} {
  if {![dict exists $settings $name]} {
    puts "FAIL  no $name in flow/config.mk"
    exit 1
  }
}

# Places of an earlier run of this check (PLACES_REFERENCE), and this run's (PLACES_OUT)
set reference [dict create]
if {[info exists ::env(PLACES_REFERENCE)] && $::env(PLACES_REFERENCE) != ""} {
  set channel [open $::env(PLACES_REFERENCE)]
  foreach line [split [read -nonewline $channel] \n] {
    if {[llength $line] != 5} {
      puts "FAIL  unread line in $::env(PLACES_REFERENCE): $line"
      exit 1
    }
    lassign $line name cell x y orient
    dict set reference $name [list $cell [list $x $y] $orient]
  }
  close $channel
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set groups [dict create]
set untied {}
set loose {}
set moved {}
set flops [dict create]
set logic_cells 0
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {![regexp {^spare_([0-9]+)_(.*)$} $name -> group kind]} {
    if {[[$inst getMaster] getType] == "CORE" && ![string match sg13g2_fill* $cell] && ![string match sg13g2_tie* $cell]} {
      incr logic_cells
    }
    continue
  }
  incr spare_count
  if {![string match tie_lo* $kind]} {
    dict lappend groups $group [list $kind $cell]
  }
  set flop [expr {[$inst findITerm CLK] != "NULL"}]
  if {[$inst getPlacementStatus] != "FIRM" || (!$flop && ![$inst isDoNotTouch])} {
    lappend loose $name
  }
  if {[dict size $reference] && (![dict exists $reference $name]
      || [dict get $reference $name] != [list $cell [$inst getLocation] [$inst getOrient]])} {
    lappend moved $name
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] == "CLK"} {
      dict lappend flops [clock_domain $inst] $name
      continue
    }
    set driver [expr {$net == "NULL" ? "NULL" : [net_driver $net]}]
    if {$driver == "NULL" || [[[$driver getInst] getMaster] getName] != "sg13g2_tielo"
        || ![string match spare_* [[$driver getInst] getName]]} {
      lappend untied $name/[[$iterm getMTerm] getName]
    }
  }
}

if {[info exists ::env(PLACES_OUT)] && $::env(PLACES_OUT) != ""} {
  set channel [open $::env(PLACES_OUT) w]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  close $channel
}

set loose_nets {}
foreach net [$block getNets] {
  if {[string match spare_*_low* [$net getName]] && ![$net isDoNotTouch]} {
    lappend loose_nets [$net getName]
  }
}

set mix [lsort [lmap {kind cell} [dict get $settings SPARE_GROUP] {list $kind $cell}]]
set wrong [dict keys [dict filter $groups script {group cells} {expr {[lsort $cells] != $mix}}]]
check {[dict size $groups] > 0 && $wrong == {}} "[dict size $groups] spare groups, each of the plan's mix ([llength $wrong] differ: [lrange $wrong 0 4])"
set planned [dict get $settings SPARE_SHARE]
set share [expr {$logic_cells ? double($spare_count) / $logic_cells : 0}]
check {abs($share - $planned) <= 0.2 * $planned} \
  [format "spares %d cells, %.2f%% of %d logic cells (plan %.1f%%)" $spare_count [expr {100 * $share}] $logic_cells [expr {100 * $planned}]]
check {$untied == {}} "every spare input tied low by a spare tie cell ([llength $untied] not: [lrange $untied 0 4])"
check {$loose == {} && $loose_nets == {}} \
  "every spare fixed, every spare gate, tie and tie net kept from repair ([llength $loose] cells, [llength $loose_nets] nets not)"
if {[dict size $reference]} {
  check {$moved == {} && [dict size $reference] == $spare_count} \
    "every spare of the reference in its cell, place and orientation ([llength $moved] not: [lrange $moved 0 4])"
}
foreach domain {core_clk host_clk flash_dqs} {
  set count [expr {[dict exists $flops $domain] ? [llength [dict get $flops $domain]] : 0}]
  check {$count >= [dict get $settings SPARE_DOMAIN_MIN]} "$count spare flops clocked from $domain"
}

if {$failures} {
  puts "check_spares: $failures failed"
  exit 1
}
puts "check_spares: all pass"

# Liberty view read back by the timer: it must load, and every signal port of the netlist view must
# have a timing arc in it. The arcs of each pin go into a short report.

source [file join [file dirname [info script]] ports.tcl]

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

read_liberty $::env(LIBERTY)
set cells [get_lib_cells -quiet */$::env(TOP)]
if {[llength $cells] != 1} {
  fail "$::env(LIBERTY) holds [llength $cells] cells named $::env(TOP)"
}
set cell [lindex $cells 0]

# Arcs by the pin that they end at, and the pins that each clock times
set arcs [dict create]
set timed [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set to [[$arc_set to] name]
  set from [$arc_set from]
  if {$from == "NULL"} {
    set text [$arc_set role]
  } else {
    set edges [lsort -unique [lmap arc [$arc_set timing_arcs] {$arc from_edge_name}]]
    set text "[string map {{Reg Clk to Q} {clock to output}} [$arc_set role]] [$from name] [join $edges /]"
    if {[$from name] != $to} {
      dict set timed [$from name] $to 1
    }
  }
  if {![dict exists $arcs $to] || $text ni [dict get $arcs $to]} {
    dict lappend arcs $to $text
  }
}

set ports [netlist_ports $::env(NETLIST)]
if {$ports == {}} {
  fail "no ports in $::env(NETLIST)"
}
set constant $::env(CONSTANT_PORTS)
set missing {}
file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
puts $report "Timing arcs of $::env(TOP) in [file tail $::env(LIBERTY)], by pin: role, related pin and its edge"
foreach port $ports {
  lassign $port name direction
  set lines {}
  if {[dict exists $arcs $name]} {
    lappend lines {*}[dict get $arcs $name]
  }
  if {[dict exists $timed $name]} {
    lappend lines "clock of [dict size [dict get $timed $name]] pins"
  }
  if {$lines == {}} {
    if {$name in $constant} {
      set lines [list "none, held constant in this mode"]
    } else {
      set lines [list "NONE"]
      lappend missing $name
    }
  }
  puts $report [format "%-16s %-7s %s" $name $direction [join $lines {; }]]
}
close $report

if {$missing != {}} {
  fail "[llength $missing] ports without a timing arc in $::env(LIBERTY): [lrange $missing 0 9]"
}
puts "Liberty $::env(LIBERTY): [llength $ports] ports, [llength [$cell timing_arc_sets]] arc sets, arcs by pin in $::env(REPORT)"

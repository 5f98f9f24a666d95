# Core clock insertion delay from its pad and skew over every sink, SRAM clock pins included,
# at the slow corner; fails beyond CLOCK_INSERTION_LIMIT or CLOCK_SKEW_LIMIT

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file join [file dirname [info script]] slow_corner_rc.tcl]
if {[info exists ::env(SPEF)] && $::env(SPEF) != {}} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
source [file join [file dirname [info script]] clock_sinks.tcl]

set clock $::env(CLOCK)
set out $::env(OUT)
set sinks [clock_sinks $clock]

# Arrival of the rising edge at each sink, from the clock's edge at its pad
set latest -Inf
set earliest Inf
set branches [dict create]
foreach sink $sinks {
  lassign $sink name branch macro
  set arrival [sink_arrival $name]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin $name
  }
  set key [expr {$macro ? "$branch SRAM" : $branch}]
  if {![dict exists $branches $key]} {
    dict set branches $key [list 0 Inf -Inf 0.0]
  }
  lassign [dict get $branches $key] count low high sum
  dict set branches $key [list [expr {$count + 1}] [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [expr {$sum + $arrival}]]
}
set insertion $latest
set skew [expr {$latest - $earliest}]

set report [open $out.rpt w]
puts $report [format "Clock %s at the slow corner: insertion %.3f ns (limit %.2f), skew %.3f ns (limit %.2f), %d sinks" \
  $clock $insertion $::env(CLOCK_INSERTION_LIMIT) $skew $::env(CLOCK_SKEW_LIMIT) [llength $sinks]]
puts $report "latest   $latest_pin"
puts $report "earliest $earliest_pin"
puts $report ""
puts $report [format "%-16s %6s %8s %8s %8s" branch sinks "min ns" "mean ns" "max ns"]
foreach key [lsort [dict keys $branches]] {
  lassign [dict get $branches $key] count low high sum
  puts $report [format "%-16s %6d %8.3f %8.3f %8.3f" $key $count $low [expr {$sum / $count}] $high]
}
close $report
set figures [open $out.figures w]
puts $figures [format "clock_insertion_ns %.3f\nclock_skew_ns %.3f\nclock_sinks %d" $insertion $skew [llength $sinks]]
close $figures

if {$insertion > $::env(CLOCK_INSERTION_LIMIT) || $skew > $::env(CLOCK_SKEW_LIMIT)} {
  utl::error FLW 102 [format "Clock %s: insertion %.3f ns, skew %.3f ns, beyond the limits." $clock $insertion $skew]
}
utl::info FLW 103 [format "Clock %s: insertion %.3f ns, skew %.3f ns over %d sinks." $clock $insertion $skew [llength $sinks]]

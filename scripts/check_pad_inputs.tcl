# Transition at the core-side inputs of the output and bidirectional pads, against PAD_INPUT_TRANSITION_LIMIT (ns)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file join [file dirname [info script]] .. flow slow_corner_rc.tcl]
if {[info exists ::env(SPEF)] && $::env(SPEF) != {}} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set limit $::env(PAD_INPUT_TRANSITION_LIMIT)
set pins {}
foreach inst [get_cells -filter "ref_name =~ sg13g2_IOPad*Out*"] {
  foreach name {c2p c2p_en} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {$pin != {}} {
      lappend pins $pin
    }
  }
}
if {[llength $pins] == 0} {
  utl::error FLW 120 "No output or bidirectional pad inputs found."
}

# Worst rise or fall transition at each input
set rows {}
foreach pin $pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  lappend rows [list $slew [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]]
}
set rows [lsort -real -decreasing -index 0 $rows]

set failing 0
set report [open $::env(OUT) w]
puts $report [format "Pad inputs: %d pins, limit %.3f ns" [llength $rows] $limit]
foreach row $rows {
  lassign $row slew name cell
  set verdict pass
  if {$slew > $limit} {
    set verdict FAIL
    incr failing
  }
  puts $report [format "%-5s %6.3f  %-32s %s" $verdict $slew $name $cell]
}
close $report

lassign [lindex $rows 0] worst worst_pin
if {$failing > 0} {
  utl::error FLW 121 [format "%d pad inputs are above %.3f ns, worst %.3f ns at %s." $failing $limit $worst $worst_pin]
}
utl::info FLW 122 [format "Pad inputs: worst transition %.3f ns at %s, limit %.3f ns." $worst $worst_pin $limit]

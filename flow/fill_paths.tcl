# The worst setup paths of one mode at the slow corner on one set of parasitics, stage by stage. With
# THROUGH set, the same paths are reported again, each through the pins that a first run wrote, so that
# the stages of one path can be compared between two extractions.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file join [file dirname [info script]] slow_corner_rc.tcl]
read_spef $::env(SPEF)

set fields {fanout cap slew input_pins nets}
set report [open $::env(OUT).rpt w]

# Each pin a -through of its own, since one -through with a list takes any of them
proc through_args {pins} {
  set args {}
  foreach pin $pins {
    lappend args -through $pin
  }
  return $args
}

if {[info exists ::env(THROUGH)] && $::env(THROUGH) != {}} {
  set in [open $::env(THROUGH)]
  set count 0
  while {[gets $in line] >= 0} {
    set pins [lrange $line 1 end-1]
    set start [lindex $line 0]
    set end [lindex $line end]
    set start [expr {[get_ports -quiet $start] != {} ? [get_ports $start] : [get_pins $start]}]
    set end [expr {[get_ports -quiet $end] != {} ? [get_ports $end] : [get_pins $end]}]
    with_output_to_variable text {
      report_checks -path_delay max -from $start {*}[through_args $pins] -to $end -fields $fields -digits 4 \
        -format full_clock_expanded
    }
    if {![string match "*slack*" $text]} {
      utl::error FLW 176 "No path through the pins of: $line"
    }
    puts $report $text
    incr count
  }
  close $in
  utl::info FLW 177 "$count paths reported through the given pins."
} else {
  # ENDPOINTS, where set, takes the paths to those pins alone
  set to {}
  if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) != {}} {
    set to [list -to [get_pins $::env(ENDPOINTS)]]
  }
  set path_ends [find_timing_paths -path_delay max {*}$to -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
    -slack_max $::env(SLACK_MAX) -sort_by_slack]
  if {$path_ends == {}} {
    utl::error FLW 178 "No setup path below $::env(SLACK_MAX) ns in mode $::env(MODE)."
  }
  set through [open $::env(OUT).through w]
  foreach path_end $path_ends {
    set pins {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] == "output"} {
        lappend pins [get_full_name $pin]
      }
    }
    # The startpoint's own output is the first of them
    set pins [lrange $pins 1 end]
    puts $through [list [get_full_name [get_property $path_end startpoint]] {*}$pins \
      [get_full_name [get_property $path_end endpoint]]]
    with_output_to_variable text {
      report_checks -path_delay max -from [get_property $path_end startpoint] \
        {*}[through_args $pins] -to [get_property $path_end endpoint] -fields $fields -digits 4 \
        -format full_clock_expanded
    }
    puts $report $text
  }
  close $through
  utl::info FLW 179 "[llength $path_ends] paths below $::env(SLACK_MAX) ns reported."
}
close $report

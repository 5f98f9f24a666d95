# Worst core-internal setup and recovery paths of one mode at the slow corner, with unit and cause

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source [file join [file dirname [info script]] slow_corner_rc.tcl]
if {[info exists ::env(SPEF)] && $::env(SPEF) != {}} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set count $::env(PATH_COUNT)
set clock [get_clocks $::env(PATH_CLOCK)]

# Unit of a pin: the first two levels of its instance name
proc unit_of {pin} {
  set name [get_full_name $pin]
  set parts [split $name .]
  if {[llength $parts] >= 3} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc is_macro_pin {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]
}

# Causes of a path, every one that applies:
#   SRAM access     the path starts at an SRAM output or ends at an SRAM input
#   reset recovery  the check is recovery at an asynchronous reset pin
#   clock           the capture clock arrives more than clock_margin earlier than the launch clock
#   wire            wires take more than wire_share of the data path's delay
#   logic depth     none of these
set clock_margin 0.15
set wire_share 0.35

# Each path group (core_clk, asynchronous) gives its own worst; the N worst of all stand in the table
proc by_slack {a b} {
  set difference [expr {[get_property $a slack] - [get_property $b slack]}]
  return [expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : 0)}]
}
set path_ends [lrange [lsort -command by_slack [find_timing_paths -path_delay max -from $clock -to $clock \
  -group_path_count $count -endpoint_path_count 1 -sort_by_slack]] 0 [expr {$count - 1}]]

set out [open $::env(OUT) w]
puts $out [format "# %s, slow corner, %s; the %d worst %s paths, one per endpoint" $::env(MODE) \
  [expr {[info exists ::env(SPEF)] && $::env(SPEF) != {} ? "extracted parasitics" : "placement estimates"}] \
  $count $::env(PATH_CLOCK)]
puts $out [join {rank slack_ns check cells wire_ns data_ns launch_clock_ns capture_clock_ns start_unit end_unit cause startpoint endpoint} \t]
set rank 0
foreach path_end $path_ends {
  incr rank
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]

  # Wires: the delay into each input pin of the data path; cells: each output pin
  set wire 0.0
  set previous {}
  set cells 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous != {} && [get_property $pin direction] == "input"} {
      set wire [expr {$wire + $arrival - $previous}]
    }
    if {[get_property $pin direction] == "output" && ![get_property $pin is_port]} {
      incr cells
    }
    set previous $arrival
  }

  # Clock arrivals, the launching edge and the check, from the timer's report of this path. Each line gives
  # the increment, then the time. The launching clock pin is the line before the startpoint's own, and the
  # capturing one the line before the uncertainty and the check.
  with_output_to_variable text {
    report_checks -path_delay max -from $start -to $end -format full_clock -digits 3
  }
  set number {(-?[0-9]+\.[0-9]+)}
  set lines [split $text \n]
  set arrival_line [lsearch -regexp $lines {data arrival time}]
  set edges [lsearch -all -regexp $lines {clock \S+ \((rise|fall) edge\)}]
  if {$edges == {}} {
    set edges [list 0]
  }
  set start_line [lsearch -start [lindex $edges 0] -glob $lines "*[string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} [get_full_name $start]] (*"]
  set check_line [lsearch -regexp $lines {clock uncertainty|clock reconvergence pessimism|library (setup|recovery) time}]
  if {$arrival_line < 0 || [llength $edges] != 2 || $start_line < 1 || $check_line < 1 ||
      ![regexp "$number +$number" [lindex $lines [lindex $edges 0]] -> launch_edge] ||
      ![regexp "$number +$number" [lindex $lines [lindex $edges 1]] -> capture_edge] ||
      ![regexp "^ *$number +data arrival time" [lindex $lines $arrival_line] -> arrival] ||
      ![regexp "$number +$number" [lindex $lines [expr {$start_line - 1}]] -> - launch_pin] ||
      ![regexp "$number +$number" [lindex $lines [expr {$check_line - 1}]] -> - capture_pin]} {
    set unread [open $::env(OUT).unread w]
    puts $unread $text
    close $unread
    utl::error FLW 132 "Unread report of the path to [get_full_name $end], written to $::env(OUT).unread."
  }
  if {[get_property $start is_port]} {
    set launch 0.0
  } else {
    set launch [expr {$launch_pin - $launch_edge}]
  }
  set capture [expr {$capture_pin - $capture_edge}]
  set data [expr {$arrival - $launch_edge - $launch}]
  if {![regexp {library (setup|recovery) time} $text -> check]} {
    set check other
  }

  set causes {}
  if {[is_macro_pin $start] || [is_macro_pin $end]} {
    lappend causes "SRAM access"
  }
  if {$check == "recovery"} {
    lappend causes "reset recovery"
  }
  if {$capture - $launch < -$clock_margin} {
    lappend causes clock
  }
  if {$data > 0 && $wire > $wire_share * $data} {
    lappend causes wire
  }
  if {$causes == {}} {
    set causes [list "logic depth"]
  }
  set cause [join $causes ", "]
  puts $out [join [list $rank [format %.3f [get_property $path_end slack]] $check $cells [format %.3f $wire] \
    [format %.3f $data] [format %.3f $launch] [format %.3f $capture] [unit_of $start] [unit_of $end] $cause \
    [get_full_name $start] [get_full_name $end]] \t]
}
close $out
if {$rank < $count} {
  utl::warn FLW 131 "Only $rank $::env(PATH_CLOCK) paths found, of $count asked for."
}
utl::info FLW 130 "Wrote the $rank worst $::env(PATH_CLOCK) paths of $::env(MODE) to $::env(OUT)."

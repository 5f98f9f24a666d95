# Timing budget of an ECO patch from the base's routed timing: each patch input arrives as late as its net's
# driver does, and each output is due when its pin is, so that the patch's mapping keeps depth off the late
# inputs. The written SDC is for the mapping alone, over one virtual clock whose period only sets the frame.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file join [file dirname [info script]] slow_corner_rc.tcl]
read_spef $::env(SPEF)
set block [ord::get_db_block]
set period $::env(PATCH_PERIOD)

proc latest {pin} {
  set value [get_property $pin arrival_max]
  if {$value == "" || ![string is double -strict $value]} {
    return 0.0
  }
  return $value
}

set lines [list "# ECO patch budget, written by flow/eco_budget.tcl from [file tail $::env(DATABASE)]" \
  "create_clock -name patch -period $period"]
set channel [open $::env(PATCH_PORTS)]
foreach line [split [read -nonewline $channel] \n] {
  lassign [split $line \t] direction port name
  if {$direction == "input"} {
    set net [$block findNet $name]
    set arrival 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set arrival [latest [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      }
    }
    lappend lines [format "set_input_delay %.3f -clock patch \[get_ports %s\]" $arrival $port]
  } elseif {$direction == "output"} {
    lassign [split $name /] inst_name pin_name
    set inst [$block findInst $inst_name]
    set pin [get_pins [$inst getName]/$pin_name]
    set required [get_property $pin required_max]
    if {$required == "" || ![string is double -strict $required]} {
      utl::error FLW 243 "ECO budget: no required time at $name."
    }
    lappend lines [format "set_output_delay %.3f -clock patch \[get_ports %s\]" [expr {$period - $required}] $port]
  }
}
close $channel
set output [open $::env(OUTPUT) w]
puts $output [join $lines \n]
close $output
utl::info FLW 244 "ECO budget: [expr {[llength $lines] - 2}] ports timed against the base's routed timing."

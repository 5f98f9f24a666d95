# Wires at the slow corner's maximum RC: the platform's layer values with the capacitance raised
# by RC_CAPACITANCE_SCALE

set ::capacitance_scale $::env(RC_CAPACITANCE_SCALE)
foreach command {set_layer_rc set_wire_rc} {
  rename $command platform_$command
  proc $command {args} [string map [list COMMAND $command] {
    set index [lsearch -exact $args -capacitance]
    if {$index >= 0} {
      incr index
      lset args $index [expr {[lindex $args $index] * $::capacitance_scale}]
    }
    platform_COMMAND {*}$args
  }]
}
source [file join [file dirname [info script]] layer_rc.tcl]
foreach command {set_layer_rc set_wire_rc} {
  rename $command {}
  rename platform_$command $command
}

# Abstract view read back by the router: the chip's outline, a pin on a bond pad for every pad, and
# obstructions

source [file join [file dirname [info script]] ports.tcl]

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

# The pad views give the bond pad's size
read_lef $::env(TECH_LEF)
foreach lef $::env(PAD_LEFS) {
  read_lef $lef
}
read_lef $::env(LEF)

set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $::env(TOP)]
if {$master == "NULL"} {
  fail "no macro $::env(TOP) in $::env(LEF)"
}

set die [expr {round($::env(DIE_SIZE) * $dbu)}]
if {[$master getWidth] != $die || [$master getHeight] != $die} {
  fail [format "outline %.3f by %.3f um, the die is %s um square" \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] $::env(DIE_SIZE)]
}

# Each pin shape is one bond pad on the top metal
set bond {}
foreach lib [$db getLibs] {
  foreach candidate [$lib getMasters] {
    if {[$candidate getType] == "COVER"} {
      set bond $candidate
    }
  }
}
if {$bond == {}} {
  fail "no bond pad in $::env(PAD_LEFS)"
}
set top_layer [$tech findRoutingLayer [$tech getRoutingLayerCount]]
set pads 0
set signal_pins {}
foreach mterm [$master getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer == "NULL" || [$layer getName] != [$top_layer getName] ||
          [$box getDX] != [$bond getWidth] || [$box getDY] != [$bond getHeight]} {
        fail [format "pin %s has a shape of %.3f by %.3f um on %s, not a bond pad on %s" [$mterm getName] \
          [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}] \
          [expr {$layer == "NULL" ? "no layer" : [$layer getName]}] [$top_layer getName]]
      }
      incr shapes
    }
  }
  if {$shapes == 0} {
    fail "pin [$mterm getName] has no shape"
  }
  if {[$mterm getSigType] ni {POWER GROUND}} {
    if {$shapes != 1} {
      fail "signal pin [$mterm getName] sits on $shapes bond pads"
    }
    lappend signal_pins [$mterm getName]
  }
  incr pads $shapes
}

# Every port of the netlist view, and nothing else, is a signal pin
set ports [lmap port [netlist_ports $::env(NETLIST)] {lindex $port 0}]
if {$ports == {}} {
  fail "no ports in $::env(NETLIST)"
}
set missing {}
foreach port $ports {
  if {$port ni $signal_pins} {
    lappend missing $port
  }
}
set extra {}
foreach pin $signal_pins {
  if {$pin ni $ports} {
    lappend extra $pin
  }
}
if {$missing != {}} {
  fail "[llength $missing] ports without a pin: [lrange $missing 0 9]"
}
if {$extra != {}} {
  fail "[llength $extra] signal pins that the netlist lacks: [lrange $extra 0 9]"
}
if {$pads != $::env(PADS)} {
  fail "$pads pins on bond pads, the ring has $::env(PADS) pads"
}

set obstructions [dict create]
foreach box [$master getObstructions] {
  if {[$box getTechLayer] != "NULL"} {
    dict incr obstructions [[$box getTechLayer] getName]
  }
}
if {[dict size $obstructions] == 0} {
  fail "no obstructions in $::env(LEF)"
}

puts [format "Abstract %s: %s %.0f by %.0f um, %d signal pins, %d pins on bond pads, obstructions on %s" \
  $::env(LEF) $::env(TOP) [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [llength $signal_pins] $pads [join [dict keys $obstructions] {, }]]

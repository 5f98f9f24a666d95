# Netlist view with supplies read back by the router: every supply pin of every cell must reach a port

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
# The cells' Liberty has no supply pins, so the netlist links against their LEF alone
suppress_message ORD 2011
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]
set open {}
set inner {}
set supplies [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$net == "NULL"} {
      lappend open $pin
    } elseif {[llength [$net getBTerms]] == 0} {
      lappend inner "$pin ([$net getName])"
    } else {
      dict incr supplies [$net getName]
    }
  }
}
if {$open != {}} {
  fail "[llength $open] supply pins unconnected, first [lrange $open 0 4]"
}
if {$inner != {}} {
  fail "[llength $inner] supply pins on nets without a port, first [lrange $inner 0 4]"
}
if {[dict size $supplies] == 0} {
  fail "no supply connection in $::env(NETLIST)"
}
set counts {}
dict for {net count} $supplies {
  lappend counts "$net $count"
}
puts "Netlist $::env(NETLIST): [llength [$block getInsts]] cells, [llength [$block getBTerms]] ports, supply pins [join $counts {, }]"

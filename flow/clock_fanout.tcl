# Clock nets within the fanout limit
# The tree builder can give a tap more first-level buffers than CTS_CLUSTER_SIZE (nine under the lookup
# tap in run flow-18), which breaks the kit's fanout limit of 8. Such a net's driver gets a twin of the
# same cell on the same input, and the loads east of their median move to it, so every load keeps its
# number of stages. The balance that follows pads a branch's last stage and its twin alike.

set block [ord::get_db_block]
set limit $::env(CTS_CLUSTER_SIZE)
set twins 0
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver == {} || [llength $loads] <= $limit} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![regexp {^sg13g2_buf_} [$master getName]] || [llength $loads] > 2 * $limit} {
    utl::error FLW 97 "Clock net [$net getName] has [llength $loads] loads on [$master getName], which no twin mends."
  }
  set input [[$inst findITerm A] getNet]

  # Loads by x, the eastern half to the twin
  set placed {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend placed [list $x $y $load]
  }
  set placed [lsort -real -index 0 $placed]
  set moved [lrange $placed [expr {[llength $placed] / 2}] end]
  set x_sum 0
  set y_sum 0
  foreach entry $moved {
    set x_sum [expr {$x_sum + [lindex $entry 0]}]
    set y_sum [expr {$y_sum + [lindex $entry 1]}]
  }

  set name [$inst getName]_twin
  set twin [odb::dbInst_create $block $master $name]
  $twin setLocation [expr {int($x_sum / [llength $moved])}] [expr {int($y_sum / [llength $moved])}]
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $block ${name}_net]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $input
  [$twin findITerm X] connect $twin_net
  foreach entry $moved {
    set load [lindex $entry 2]
    $load disconnect
    $load connect $twin_net
  }
  incr twins
  utl::info FLW 98 "Clock net [$net getName]: [llength $loads] loads, [llength $moved] moved to ${name}."
}
utl::info FLW 99 "Clock nets over $limit loads: $twins split."

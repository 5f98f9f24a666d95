# Metal-only ECO: the patch, mapped onto the spare cells' types, wired into spares of the routed base
#
# Each gate of the mapped patch takes the free spare of its cell that stands nearest the changed
# registers; a spare is free while every input is on a spare tie net and its output drives nothing.
# The changed registers' data pins leave their old nets for the patch's outputs. Every net whose pins
# change loses its wires and is routed again on ECO_LAYERS; the router keeps every other wire where it is.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(OUT)
# new nets take the revision's name, apart from those of earlier ECOs
set prefix $::env(ECO_NET_PREFIX)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Patch ports: inputs are nets of the base, outputs drive pins of the base
set inputs [dict create]
set outputs [dict create]
set channel [open $::env(PATCH_PORTS)]
foreach line [split [read -nonewline $channel] \n] {
  if {[string match #* $line] || $line == ""} {
    continue
  }
  set fields [split $line \t]
  lassign $fields direction port name
  if {$direction == "input"} {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      utl::error FLW 230 "ECO: no net $name in the base for patch input $port."
    }
    dict set inputs $port $net
  } elseif {$direction == "output"} {
    lassign [split $name /] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst == "NULL" || [$inst findITerm $pin_name] == "NULL"} {
      utl::error FLW 231 "ECO: no pin $name in the base for patch output $port."
    }
    dict lappend outputs $port [$inst findITerm $pin_name]
  } else {
    utl::error FLW 232 "ECO: unread line in $::env(PATCH_PORTS): $line"
  }
}

# The mapped patch: cell instances and plain assignments
set channel [open $::env(MAPPED)]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text
set gates {}
foreach {all cell name body} [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\)\s*;} $text] {
  set pins [dict create]
  foreach {all pin wire} [regexp -all -inline {\.(\w+)\s*\(\s*([^)\s]*)\s*\)} $body] {
    dict set pins $pin $wire
  }
  lappend gates [list $cell $name $pins]
}
set aliases [dict create]
foreach {all left right} [regexp -all -inline {assign\s+(\S+)\s*=\s*([^;\s]+)\s*;} $text] {
  dict set aliases $left $right
}
set statements [llength [regexp -all -inline {;} $text]]
set declared [llength [regexp -all -inline {\m(?:module|input|output|wire)\M[^;]*;} $text]]
if {$statements != [llength $gates] + [dict size $aliases] + $declared} {
  utl::error FLW 233 "ECO: $::env(MAPPED) holds statements other than cells, assignments and declarations."
}

# A buffer of the mapping is a plain connection
set kept {}
foreach gate $gates {
  lassign $gate cell name pins
  if {[string match sg13g2_buf_* $cell]} {
    dict set aliases [dict get $pins X] [dict get $pins A]
  } else {
    lappend kept $gate
  }
}
set gates $kept
proc resolve {wire} {
  upvar 1 aliases aliases
  set seen 0
  while {[dict exists $aliases $wire]} {
    set wire [dict get $aliases $wire]
    if {[incr seen] > 1000} {
      utl::error FLW 234 "ECO: the mapped patch's assignments form a loop at $wire."
    }
  }
  return $wire
}

# Where the patch goes: the centre of the changed registers
set sum_x 0
set sum_y 0
set count 0
dict for {port iterms} $outputs {
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 235 "ECO: the patch changes no pin."
}
set anchor_x [expr {$sum_x / $count}]
set anchor_y [expr {$sum_y / $count}]

# Free spares by cell, nearest first
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] != "CLK"} {
      if {$net == "NULL" || ![string match spare_*_low* [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net != "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}
set free [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [free_spare $inst]} {
    lassign [$inst getLocation] x y
    dict lappend free [[$inst getMaster] getName] [list [expr {hypot($x - $anchor_x, $y - $anchor_y)}] $inst]
  }
}
dict for {cell spares} $free {
  dict set free $cell [lsort -real -index 0 $spares]
}

# Net of a patch wire: a base net for an input, a new net otherwise
set nets [dict create]
set touched [dict create]
proc wire_net {wire} {
  upvar 1 inputs inputs nets nets block block touched touched prefix prefix
  if {[dict exists $inputs $wire]} {
    set net [dict get $inputs $wire]
  } elseif {[dict exists $nets $wire]} {
    set net [dict get $nets $wire]
  } else {
    set net [odb::dbNet_create $block ${prefix}[string map {\\ {} [ _ ] {} . _} $wire]]
    dict set nets $wire $net
  }
  dict set touched [$net getName] $net
  return $net
}

# A constant 1: the output net of the nearest spare tie-high, made at its first use
set high_net NULL
proc tie_high {} {
  upvar 1 free free high_net high_net block block inputs inputs prefix prefix
  if {$high_net == "NULL"} {
    if {![dict exists $free sg13g2_tiehi] || [llength [dict get $free sg13g2_tiehi]] == 0} {
      utl::error FLW 238 "ECO: the patch needs a constant 1, and no spare tie-high is free."
    }
    set tie [lindex [dict get $free sg13g2_tiehi] 0 1]
    dict set free sg13g2_tiehi [lrange [dict get $free sg13g2_tiehi] 1 end]
    set high_net [odb::dbNet_create $block ${prefix}tie_hi]
    $tie setDoNotTouch 0
    [$tie findITerm L_HI] connect $high_net
    $tie setDoNotTouch 1
  }
  dict set inputs ${prefix}tie_hi $high_net
  return ${prefix}tie_hi
}

# Gates in the order of their inputs, so that each gate's inputs are placed before it
set output_pins {X Y}
set driven [dict create]
foreach gate $gates {
  lassign $gate cell name pins
  dict for {pin wire} $pins {
    if {$pin in $output_pins} {
      dict set driven [resolve $wire] $name
    }
  }
}
set ordered {}
set done [dict create]
while {[llength $ordered] < [llength $gates]} {
  set progress 0
  foreach gate $gates {
    lassign $gate cell name pins
    if {[dict exists $done $name]} {
      continue
    }
    set ready 1
    dict for {pin wire} $pins {
      set wire [resolve $wire]
      if {$pin ni $output_pins && [dict exists $driven $wire] && ![dict exists $done [dict get $driven $wire]]} {
        set ready 0
      }
    }
    if {$ready} {
      lappend ordered $gate
      dict set done $name 1
      set progress 1
    }
  }
  if {!$progress} {
    utl::error FLW 242 "ECO: the mapped patch has a loop."
  }
}

# Each gate takes the free spare of its cell nearest the centre of its inputs' drivers and the changed
# registers, so that the patch's wires stay short
set place_of [dict create]
proc input_points {pins} {
  upvar 1 inputs inputs place_of place_of driven driven output_pins output_pins aliases aliases
  set points {}
  dict for {pin wire} $pins {
    set wire [resolve $wire]
    if {$pin in $output_pins} {
      continue
    }
    if {[dict exists $driven $wire] && [dict exists $place_of [dict get $driven $wire]]} {
      lappend points [dict get $place_of [dict get $driven $wire]]
    } elseif {[dict exists $inputs $wire]} {
      foreach iterm [[dict get $inputs $wire] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [[$iterm getInst] getLocation]
        }
      }
    }
  }
  return $points
}

# The patch gates onto spares
set used {}
set held_cells {}
set held_nets {}
set spare_of [dict create]
foreach gate $ordered {
  lassign $gate cell name pins
  if {![dict exists $free $cell] || [llength [dict get $free $cell]] == 0} {
    utl::error FLW 236 "ECO: no free spare $cell left for patch gate $name."
  }
  set points [concat [input_points $pins] [list [list $anchor_x $anchor_y]]]
  set target_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set target_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best 0
  set best_distance Inf
  set candidates [dict get $free $cell]
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    lassign [[lindex $candidates $index 1] getLocation] x y
    set distance [expr {hypot($x - $target_x, $y - $target_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set spare [lindex $candidates $best 1]
  dict set free $cell [lreplace $candidates $best $best]
  dict set place_of $name [$spare getLocation]
  dict set spare_of $name $spare
}

# Then gates move to other spares of their cell, or trade spares, while that shortens the patch's wires: the
# half perimeter of each patch wire's pins, its base driver and the changed pins counted where they stand
set fixed_points [dict create]
dict for {port net} $inputs {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend fixed_points $port [[$iterm getInst] getLocation]
    }
  }
}
dict for {port iterms} $outputs {
  foreach iterm $iterms {
    dict lappend fixed_points [resolve $port] [[$iterm getInst] getLocation]
  }
}
set wire_gates [dict create]
set gate_wires [dict create]
foreach gate $ordered {
  lassign $gate cell name pins
  dict for {pin wire} $pins {
    set wire [resolve $wire]
    if {[regexp {^1'[bh][01]$} $wire]} {
      continue
    }
    dict lappend wire_gates $wire $name
    dict lappend gate_wires $name $wire
  }
}
proc wire_length {wire} {
  upvar 1 wire_gates wire_gates fixed_points fixed_points place_of place_of
  set points [expr {[dict exists $fixed_points $wire] ? [dict get $fixed_points $wire] : {}}]
  foreach gate [lsort -unique [dict get $wire_gates $wire]] {
    lappend points [dict get $place_of $gate]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc gates_length {gates} {
  upvar 1 wire_gates wire_gates fixed_points fixed_points place_of place_of gate_wires gate_wires
  set total 0
  foreach wire [lsort -unique [concat {*}[lmap gate $gates {dict get $gate_wires $gate}]]] {
    incr total [wire_length $wire]
  }
  return $total
}
# The same with each wire counted by its weight (1 unless the timing rounds below have set one)
set wire_weight [dict create]
proc weighted_length {gates} {
  upvar 1 wire_gates wire_gates fixed_points fixed_points place_of place_of gate_wires gate_wires wire_weight wire_weight
  set total 0.0
  foreach wire [lsort -unique [concat {*}[lmap gate $gates {dict get $gate_wires $gate}]]] {
    set weight [expr {[dict exists $wire_weight $wire] ? [dict get $wire_weight $wire] : 1.0}]
    set total [expr {$total + $weight * [wire_length $wire]}]
  }
  return $total
}
set cell_of [dict create]
foreach gate $ordered {
  dict set cell_of [lindex $gate 1] [lindex $gate 0]
}
proc trade_spares {passes} {
  upvar 1 ordered ordered free free spare_of spare_of cell_of cell_of place_of place_of wire_gates wire_gates \
    fixed_points fixed_points gate_wires gate_wires wire_weight wire_weight
  for {set pass 0} {$pass < $passes} {incr pass} {
    set gain 0.0
    foreach gate $ordered {
      lassign $gate cell name pins
      set options [lmap entry [dict get $free $cell] {lindex $entry 1}]
      dict for {other spare} $spare_of {
        if {$other != $name && [dict get $cell_of $other] == $cell} {
          lappend options $spare
        }
      }
      foreach option $options {
        set mine [dict get $spare_of $name]
        set holder {}
        dict for {other spare} $spare_of {
          if {$spare == $option} {
            set holder $other
          }
        }
        set affected [concat [list $name] $holder]
        set old [weighted_length $affected]
        dict set place_of $name [$option getLocation]
        if {$holder != {}} {
          dict set place_of $holder [$mine getLocation]
        }
        set new [weighted_length $affected]
        if {$new < $old} {
          dict set spare_of $name $option
          if {$holder != {}} {
            dict set spare_of $holder $mine
          } else {
            set entries [dict get $free $cell]
            set index [lsearch -index 1 $entries $option]
            dict set free $cell [lreplace $entries $index $index [list 0 $mine]]
          }
          set gain [expr {$gain + $old - $new}]
        } else {
          dict set place_of $name [$mine getLocation]
          if {$holder != {}} {
            dict set place_of $holder [$option getLocation]
          }
        }
      }
    }
    if {$gain == 0.0} {
      break
    }
  }
  return $pass
}
set before [gates_length [dict keys $spare_of]]
set pass [trade_spares $::env(ECO_PASSES)]
utl::info FLW 245 [format "ECO: patch wires %.0f um before the spares were traded, %.0f um after %d passes." \
  [expr {$before / 1000.0}] [expr {[gates_length [dict keys $spare_of]] / 1000.0}] $pass]

# Then trades that shorten the patch's slowest paths. A gate's delay is estimated as ECO_GATE_DELAY plus
# ECO_WIRE_DELAY for each um of its output wire's half perimeter (a spare of drive 1 took about 1 ns into
# 500 um of wire in run eco1-02), and a base net that feeds the patch gets ECO_INPUT_WIRE_DELAY for each um.
# Paths run from the budget's input arrivals to its outputs' required times, and the cost is the sum of
# each output's shortfall under ECO_SLACK_TARGET.
set arrival_in [dict create]
set required_out [dict create]
set channel [open $::env(BUDGET)]
foreach line [split [read -nonewline $channel] \n] {
  if {[regexp {^create_clock .*-period ([0-9.]+)} $line -> budget_period]} {
    continue
  }
  if {[regexp {^set_input_delay ([-0-9.]+) .*get_ports (\S+)\]} $line -> delay port]} {
    dict set arrival_in $port $delay
  } elseif {[regexp {^set_output_delay ([-0-9.]+) .*get_ports (\S+)\]} $line -> delay port]} {
    dict set required_out $port [expr {$budget_period - $delay}]
  } elseif {$line != "" && ![string match #* $line]} {
    utl::error FLW 246 "ECO: unread line in $::env(BUDGET): $line"
  }
}
close $channel
if {[dict size $required_out] != [dict size $outputs]} {
  utl::error FLW 247 "ECO: the budget times [dict size $required_out] outputs, the patch has [dict size $outputs]."
}
proc patch_cost {} {
  upvar 1 ordered ordered output_pins output_pins aliases aliases arrival_in arrival_in required_out required_out \
    wire_gates wire_gates fixed_points fixed_points place_of place_of
  set arrival [dict create]
  dict for {port time} $arrival_in {
    set length [expr {[dict exists $wire_gates $port] ? [wire_length $port] / 1000.0 : 0.0}]
    dict set arrival $port [expr {$time + $::env(ECO_INPUT_WIRE_DELAY) * $length}]
  }
  foreach gate $ordered {
    lassign $gate cell name pins
    set latest 0.0
    set out {}
    dict for {pin wire} $pins {
      set wire [resolve $wire]
      if {$pin in $output_pins} {
        set out $wire
      } elseif {[dict exists $arrival $wire]} {
        set latest [expr {max($latest, [dict get $arrival $wire])}]
      }
    }
    dict set arrival $out [expr {$latest + $::env(ECO_GATE_DELAY) + $::env(ECO_WIRE_DELAY) * [wire_length $out] / 1000.0}]
  }
  set cost 0.0
  set worst Inf
  dict for {port required} $required_out {
    set wire [resolve $port]
    if {![dict exists $arrival $wire]} {
      continue
    }
    set slack [expr {$required - [dict get $arrival $wire]}]
    set worst [expr {min($worst, $slack)}]
    set cost [expr {$cost + max(0.0, $::env(ECO_SLACK_TARGET) - $slack)}]
  }
  return [list $cost $worst]
}
lassign [patch_cost] cost_before worst_before
set length_before [gates_length [dict keys $spare_of]]
for {set pass 0} {$pass < $::env(ECO_TIMING_PASSES)} {incr pass} {
  set gain 0.0
  foreach gate $ordered {
    lassign $gate cell name pins
    set mine [dict get $spare_of $name]
    lassign [$mine getLocation] mine_x mine_y
    set options {}
    foreach entry [dict get $free $cell] {
      lassign [[lindex $entry 1] getLocation] x y
      if {abs($x - $mine_x) + abs($y - $mine_y) <= $::env(ECO_TRADE_RADIUS) * 1000} {
        lappend options [lindex $entry 1]
      }
    }
    dict for {other spare} $spare_of {
      if {$other != $name && [dict get $cell_of $other] == $cell} {
        lappend options $spare
      }
    }
    set current [lindex [patch_cost] 0]
    foreach option $options {
      set mine [dict get $spare_of $name]
      set holder {}
      dict for {other spare} $spare_of {
        if {$spare == $option} {
          set holder $other
        }
      }
      dict set place_of $name [$option getLocation]
      if {$holder != {}} {
        dict set place_of $holder [$mine getLocation]
      }
      set new [lindex [patch_cost] 0]
      if {$new < $current - 0.001} {
        dict set spare_of $name $option
        if {$holder != {}} {
          dict set spare_of $holder $mine
        } else {
          set entries [dict get $free $cell]
          set index [lsearch -index 1 $entries $option]
          dict set free $cell [lreplace $entries $index $index [list 0 $mine]]
        }
        set gain [expr {$gain + $current - $new}]
        set current $new
      } else {
        dict set place_of $name [$mine getLocation]
        if {$holder != {}} {
          dict set place_of $holder [$option getLocation]
        }
      }
    }
  }
  if {$gain == 0.0} {
    break
  }
}
lassign [patch_cost] cost_after worst_after
utl::info FLW 248 [format "ECO: estimated patch shortfall %.2f ns (worst slack %.2f ns) before timing trades, %.2f ns (%.2f ns) after %d passes; wires %.0f um, then %.0f um." \
  $cost_before $worst_before $cost_after $worst_after $pass [expr {$length_before / 1000.0}] [expr {[gates_length [dict keys $spare_of]] / 1000.0}]]

# The wiring
foreach gate $ordered {
  lassign $gate cell name pins
  set spare [dict get $spare_of $name]
  lassign [$spare getLocation] x y
  lappend used [list $name $cell [$spare getName]]
  # The spare and its tie nets are kept from repair; the mark is lifted for the wiring and set again below
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] isDoNotTouch]} {
      [$iterm getNet] setDoNotTouch 0
      lappend held_nets [$iterm getNet]
    }
  }
  lappend held_cells $spare
  dict for {pin wire} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm == "NULL"} {
      utl::error FLW 237 "ECO: spare [$spare getName] has no pin $pin."
    }
    set wire [resolve $wire]
    if {[regexp {^1'[bh]0$} $wire]} {
      continue
    }
    if {[regexp {^1'[bh]1$} $wire]} {
      set wire [tie_high]
    }
    set old [$iterm getNet]
    if {$old != "NULL"} {
      dict set touched [$old getName] $old
      $iterm disconnect
    }
    $iterm connect [wire_net $wire]
  }
}

# The changed pins onto the patch's outputs
set moved {}
dict for {port iterms} $outputs {
  set wire [resolve $port]
  foreach iterm $iterms {
    set old [$iterm getNet]
    if {$old != "NULL"} {
      dict set touched [$old getName] $old
      $iterm disconnect
    }
    if {[regexp {^1'[bh]([01])$} $wire -> value]} {
      utl::error FLW 239 "ECO: patch output $port is the constant $value; tie it by hand."
    }
    $iterm connect [wire_net $wire]
    lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {$old == "NULL" ? "-" : [$old getName]}] -> [[$iterm getNet] getName]"
  }
}

# Rounds of trades by the constraints themselves: with the patch wired, placement estimates give each
# patch wire its driver's slack, and wires under ECO_SLACK_TARGET weigh ECO_CRITICAL_WEIGHT more for each
# ns short in the next trades. A trade swaps the two spares' pin connections, so a spare left free keeps
# its tie nets. The model above takes every output as due at its earliest required time, which for the
# host clock's paths is the command crossing's, so it cannot tell which paths are short (run eco1-02).
proc swap_spares {a b} {
  upvar 1 touched touched
  foreach ia [$a getITerms] {
    if {[$ia isInputSignal] || [$ia isOutputSignal]} {
      set ib [$b findITerm [[$ia getMTerm] getName]]
      set na [$ia getNet]
      set nb [$ib getNet]
      if {$na == $nb} {
        continue
      }
      foreach iterm [list $ia $ib] net [list $na $nb] {
        if {$net != "NULL"} {
          dict set touched [$net getName] $net
          $iterm disconnect
        }
      }
      if {$nb != "NULL"} {
        $ia connect $nb
      }
      if {$na != "NULL"} {
        $ib connect $na
      }
    }
  }
}
proc wire_slack {wire} {
  upvar 1 inputs inputs nets nets
  set net [expr {[dict exists $inputs $wire] ? [dict get $inputs $wire] : [dict exists $nets $wire] ? [dict get $nets $wire] : "NULL"}]
  if {$net == "NULL"} {
    return Inf
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
      return [expr {[string is double -strict $slack] ? $slack : Inf}]
    }
  }
  return Inf
}
proc changed_slack {} {
  upvar 1 outputs outputs
  set worst Inf
  dict for {port iterms} $outputs {
    foreach iterm $iterms {
      set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}
if {$::env(ECO_STA_ROUNDS) > 0} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  source [file join [file dirname [info script]] slow_corner_rc.tcl]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && [string match spare_*_low* [$net getName]] && [$net isDoNotTouch]} {
          $net setDoNotTouch 0
          lappend held_nets $net
        }
      }
    }
  }
  set wired_of $spare_of
  for {set round 0} {$round <= $::env(ECO_STA_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set worst [changed_slack]
    utl::info FLW 249 [format "ECO: timing round %d, worst slack at the changed pins %.3f ns (placement estimate), wires %.0f um." \
      $round $worst [expr {[gates_length [dict keys $spare_of]] / 1000.0}]]
    if {$round == $::env(ECO_STA_ROUNDS)} {
      break
    }
    set wire_weight [dict create]
    foreach wire [dict keys $wire_gates] {
      set short [expr {$::env(ECO_SLACK_TARGET) - [wire_slack $wire]}]
      if {$short > 0} {
        dict set wire_weight $wire [expr {1.0 + $::env(ECO_CRITICAL_WEIGHT) * $short}]
      }
    }
    trade_spares $::env(ECO_PASSES)
    foreach gate $ordered {
      set name [lindex $gate 1]
      set from [dict get $wired_of $name]
      set to [dict get $spare_of $name]
      if {$from == $to} {
        continue
      }
      swap_spares $from $to
      dict for {other spare} $wired_of {
        if {$spare == $to} {
          dict set wired_of $other $from
        }
      }
      dict set wired_of $name $to
    }
  }
  # every spare and tie net is kept from repair again below
  set held_cells [lsort -unique [concat $held_cells [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]]]
  set used [lmap entry $used {lassign $entry name cell; list $name $cell [[dict get $spare_of $name] getName]}]
}

# The kit's fanout limit: a touched net with more loads than ECO_MAX_FANOUT keeps its base loads where it
# can and passes the rest on through spare gates, each taking up to ECO_MAX_FANOUT loads nearest it: an or2
# with its second input left on its tie-low, or else an and2 with both inputs on the net. Each buffer is
# counted as two loads on the net. Patch loads on base nets had taken drivers to 15 loads (run eco1-03).
set buffer_cells {sg13g2_or2_1 sg13g2_and2_1}
set patch_spares [dict create]
dict for {name spare} $spare_of {
  dict set patch_spares [$spare getName] 1
}
set buffered 0
foreach {name net} $touched {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set limit $::env(ECO_MAX_FANOUT)
  if {[llength $loads] <= $limit || [llength [$net getBTerms]] > 0} {
    continue
  }
  set patch_loads {}
  set base_loads {}
  foreach iterm $loads {
    lappend [expr {[dict exists $patch_spares [[$iterm getInst] getName]] ? "patch_loads" : "base_loads"}] $iterm
  }
  for {set count 1} {1} {incr count} {
    set kept [expr {min([llength $base_loads], $limit - 2 * $count)}]
    if {$kept < 0} {
      utl::error FLW 250 "ECO: net $name has [llength $loads] loads, too many to split."
    }
    if {([llength $loads] - $kept + $limit - 1) / $limit <= $count} {
      break
    }
  }
  # the loads that move: the patch's, then the base loads nearest the patch's
  set sum_x 0
  set sum_y 0
  foreach iterm $patch_loads {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre [expr {[llength $patch_loads] ? [list [expr {$sum_x / [llength $patch_loads]}] [expr {$sum_y / [llength $patch_loads]}]] : [list $anchor_x $anchor_y]}]
  set ranked {}
  foreach iterm $base_loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend ranked [list [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}] $iterm]
  }
  set moving $patch_loads
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 end-$kept] {
    lappend moving [lindex $entry 1]
  }
  set moving [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $moving]
  for {set start 0} {$start < [llength $moving]} {incr start $limit} {
    set group [lrange $moving $start [expr {$start + $limit - 1}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set target_x [expr {$sum_x / [llength $group]}]
    set target_y [expr {$sum_y / [llength $group]}]
    set best {}
    foreach cell $buffer_cells {
      if {![dict exists $free $cell] || $best != {}} {
        continue
      }
      foreach entry [dict get $free $cell] {
        lassign [[lindex $entry 1] getLocation] x y
        set distance [expr {hypot($x - $target_x, $y - $target_y)}]
        if {$best == {} || $distance < [lindex $best 0]} {
          set best [list $distance [lindex $entry 1] $cell]
        }
      }
    }
    if {$best == {}} {
      utl::error FLW 251 "ECO: no free spare and2 or or2 left to buffer net $name."
    }
    lassign $best distance spare cell
    set entries [dict get $free $cell]
    dict set free $cell [lreplace $entries [lsearch -index 1 $entries $spare] [lsearch -index 1 $entries $spare]]
    $spare setDoNotTouch 0
    lappend held_cells $spare
    set copy [odb::dbNet_create $block ${prefix}fanout_${buffered}]
    foreach pin [expr {$cell == "sg13g2_or2_1" ? {A} : {A B}}] {
      set iterm [$spare findITerm $pin]
      set tie [$iterm getNet]
      if {$tie != "NULL"} {
        if {[$tie isDoNotTouch]} {
          $tie setDoNotTouch 0
          lappend held_nets $tie
        }
        dict set touched [$tie getName] $tie
        $iterm disconnect
      }
      $iterm connect $net
    }
    [$spare findITerm X] connect $copy
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy
    }
    dict set touched [$copy getName] $copy
    lappend used [list fanout_$buffered $cell [$spare getName]]
    incr buffered
  }
}
utl::info FLW 252 "ECO: $buffered spare gates buffer nets past the fanout limit."

# Every touched net loses its wires; nets left without pins go
set report [open $out.connect.txt w]
set list [open $out.nets w]
dict for {name net} $touched {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    puts $report "net removed $name"
    odb::dbNet_destroy $net
    continue
  }
  puts $list $name
}
close $list
foreach entry $used {
  puts $report "gate [join $entry { }]"
}
foreach entry $moved {
  puts $report "pin $entry"
}
close $report

utl::info FLW 240 "ECO: [llength $used] patch gates on spares, [llength $moved] pins moved, [dict size $touched] nets touched."

# Only the touched nets are routed, on the ECO's layers
set routed [lmap name [split [read -nonewline [open $out.nets]] \n] {get_nets $name}]
set_net_routing -layers $::env(ECO_LAYERS) $routed
global_route -end_incremental
detailed_route -no_timing -output_drc $out.drc.rpt -verbose 1
utl::info FLW 241 "ECO: [check_antennas] antenna violations, [check_wiring] wiring faults after routing."

# The used spares and their tie nets are kept from repair again
foreach spare $held_cells {
  $spare setDoNotTouch 1
}
# (a tie net keeps its tie cell, so none of them was removed)
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}
write_db $::env(OUTPUT)

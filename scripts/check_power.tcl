# Static drop per rail and current density in every strap and via, at 1.25 times the workload's power

package require json

set power_scale 1.25
set drop_limit_pct 2.0
set density_limit 0.70
set rails {VDD VSS}

set failures 0
proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# A check that can't run stops here and fails
proc stop {text} {
  puts "FAIL  $text"
  puts "check_power: can't run"
  exit 1
}

foreach name {REPORT DATABASE TECH_LEF CURRENTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach file [list $::env(REPORT) $::env(DATABASE) $::env(TECH_LEF) {*}$::env(CURRENTS)] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "missing or empty: $file"
  }
}

# Static drop per rail
set channel [open $::env(REPORT)]
if {[catch {json::json2dict [read $channel]} report]} {
  stop "$::env(REPORT) is not JSON: $report"
}
close $channel
if {[catch {dict get $report checks ir items} items]} {
  stop "$::env(REPORT) holds no IR items"
}
set power_text ""
catch {
  foreach item [dict get $report checks power items] {
    if {[dict get $item name] eq "total"} {
      set power_text [dict get $item text]
    }
  }
}
if {![regexp {on the run (\S+), mode (\S+), corner (\S+)$} $power_text -> run mode corner]
    || [catch {dict get $report figures power_mw} power_mw]} {
  stop "no total power in $::env(REPORT)"
}

# The solver leaves out the pads' own current, so the drop follows the power without them
set pad_mw 0.0
catch {set pad_mw [dict get $report figures pad_power_mw]}
set core_mw [expr {$power_mw - $pad_mw}]
puts [format "workload power %.1f mW without the pads' own (%.1f mW in all) on the run %s, mode %s, corner %s, %.1f mW at x %.2f" \
  $core_mw $power_mw $run $mode $corner [expr {$core_mw * $power_scale}] $power_scale]

# The report gives each drop in percent of the corner's supply and in mV, so the two give the supply
set drops [dict create]
foreach item $items {
  set name [dict get $item name]
  if {![string match drop/* $name]} {
    continue
  }
  if {![regexp {^([0-9.eE+-]+) % .*, ([0-9.eE+-]+) mV at (.*)$} [dict get $item text] -> percent millivolts place]} {
    stop "unparsed IR item $name: [dict get $item text]"
  }
  dict set drops [string range $name 5 end] [list $percent $millivolts $place]
}
set drop_rows {}
foreach rail $rails {
  if {![dict exists $drops $rail]} {
    stop "$::env(REPORT) has no drop for $rail"
  }
  lassign [dict get $drops $rail] percent millivolts place
  if {$percent <= 0} {
    stop "$rail drop of $percent % can't give the supply"
  }
  set supply [expr {$millivolts / $percent / 10.0}]
  set scaled [expr {$percent * $power_scale}]
  lappend drop_rows [list $rail $percent $millivolts $supply $place]
  check {$scaled <= $drop_limit_pct} [format \
    "%s drop %.3f%% (%.2f mV) at the workload's power, %.3f%% (%.2f mV) at x %.2f, at most %.1f%% of the %.2f V supply, worst at %s" \
    $rail $percent $millivolts $scaled [expr {$millivolts * $power_scale}] $power_scale $drop_limit_pct $supply $place]
}

# DC limits from the technology LEF: mA per um of width on routing layers, mA per cut on cut layers, where a
# table gives the entry of the largest width or cut area not above the item's own
set channel [open $::env(TECH_LEF)]
set lef [read $channel]
close $channel
regsub -all -line {#.*$} $lef {} lef
if {[regexp {UNITS(.*?)END\s+UNITS} $lef -> units] && [regexp {CURRENT\s+(\S+)} $units -> current_unit] \
    && $current_unit ne "MILLIAMPS"} {
  stop "the LEF's current unit is $current_unit"
}
set layer_order {}
set layer_type [dict create]
set layer_width [dict create]
set limits [dict create]
set name ""
foreach line [split $lef \n] {
  if {$name eq ""} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set body ""
    }
    continue
  }
  if {[regexp "^\\s*END\\s+[string map {. \\.} $name]\\s*$" $line]} {
    set keys {}
    foreach statement [split $body ";"] {
      set words [regexp -all -inline {\S+} $statement]
      switch -- [lindex $words 0] {
        TYPE {
          dict set layer_type $name [lindex $words 1]
        }
        WIDTH {
          if {[llength $words] == 2} {
            dict set layer_width $name [lindex $words 1]
          }
        }
        DCCURRENTDENSITY {
          if {[lindex $words 1] ne "AVERAGE"} {
            continue
          }
          if {[llength $words] == 3} {
            dict set limits $name [list 0 [lindex $words 2]]
          } elseif {[lindex $words 2] in {WIDTH CUTAREA}} {
            set keys [lrange $words 3 end]
          } else {
            stop "unparsed DCCURRENTDENSITY of $name: $statement"
          }
        }
        TABLEENTRIES {
          set values [lrange $words 1 end]
          if {$keys eq {} || [llength $keys] != [llength $values]} {
            stop "DCCURRENTDENSITY table of $name: [llength $keys] keys, [llength $values] entries"
          }
          set table {}
          foreach key $keys value $values {
            lappend table $key $value
          }
          dict set limits $name $table
          set keys {}
        }
      }
    }
    if {[dict exists $layer_type $name] && [dict get $layer_type $name] in {ROUTING CUT}} {
      lappend layer_order $name
    }
    set name ""
    continue
  }
  append body $line \n
}
if {[dict size $limits] == 0} {
  stop "no DCCURRENTDENSITY in $::env(TECH_LEF)"
}

proc limit_of {layer size} {
  set table [dict get $::limits $layer]
  set limit [lindex $table 1]
  foreach {key value} $table {
    if {$size >= $key} {
      set limit $value
    }
  }
  return $limit
}

# The cut layer between two routing layers
proc cut_between {lower upper} {
  set a [lsearch -exact $::layer_order $lower]
  set b [lsearch -exact $::layer_order $upper]
  if {$a < 0 || $b < 0} {
    return ""
  }
  if {$a > $b} {
    lassign [list $a $b] b a
  }
  set cuts [lsearch -all -inline -exact [lmap layer [lrange $::layer_order [expr {$a + 1}] [expr {$b - 1}]] {
    dict get $::layer_type $layer
  }] CUT]
  if {$b - $a != 2 || [llength $cuts] != 1} {
    return ""
  }
  return [lindex $::layer_order [expr {$a + 1}]]
}

# Each current file is read through once before the layout, so a bad file fails at once
set header_fields {Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current}
foreach file $::env(CURRENTS) {
  if {![regexp {([^/]+)\.current\.csv$} $file -> rail] || $rail ni $rails} {
    stop "$file is not named RAIL.current.csv for a rail of $rails"
  }
  set channel [open $file]
  if {[gets $channel] ne $header_fields} {
    stop "$file: not the solver's header"
  }
  set line_number 1
  while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line ,]
    if {[llength $fields] != 7} {
      stop "$file line $line_number: [llength $fields] fields: $line"
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    foreach value [list $x0 $y0 $x1 $y1 $current] {
      if {![string is double -strict $value]} {
        stop "$file line $line_number: not a number: $value"
      }
    }
    if {$layer0 eq $layer1} {
      set layer $layer0
    } else {
      set layer [cut_between $layer0 $layer1]
      if {$layer eq ""} {
        stop "$file line $line_number: no single cut layer between $layer0 and $layer1"
      }
    }
    if {![dict exists $limits $layer]} {
      stop "$file line $line_number: no DC limit for $layer in the LEF"
    }
  }
  close $channel
  if {$line_number == 1} {
    stop "$file has no items"
  }
}

# Shapes of each rail from the layout: its special wires and vias, its ports, and the pins of every cell on
# it, since the solver's network runs through those too
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bin_size 20.0

proc bin_keys {layer x0 y0 x1 y1} {
  set keys {}
  for {set i [expr {int(floor($x0 / $::bin_size))}]} {$i <= int(floor($x1 / $::bin_size))} {incr i} {
    for {set j [expr {int(floor($y0 / $::bin_size))}]} {$j <= int(floor($y1 / $::bin_size))} {incr j} {
      lappend keys "$layer $i $j"
    }
  }
  return $keys
}

# Each shape keeps its kind (strap, ring, rail, pin, via landing), which the power report groups by
proc add_rect {layer rect kind {dx 0} {dy 0}} {
  set box [list [expr {([$rect xMin] + $dx) / $::dbu}] [expr {([$rect yMin] + $dy) / $::dbu}] \
    [expr {([$rect xMax] + $dx) / $::dbu}] [expr {([$rect yMax] + $dy) / $::dbu}] $kind]
  foreach key [bin_keys $layer {*}[lrange $box 0 3]] {
    dict lappend ::wire_bins $key $box
  }
}

# Macro outlines
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_boxes [list [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {$value / $dbu}
  }]]
}

# The SRAM grid's vias stand on the macros' pins and on its own straps
set sram_grid_layers {Metal4 Metal5}
proc inside_macro {x y} {
  foreach macro $::macro_boxes {
    lassign $macro name bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
      return 1
    }
  }
  return 0
}

# Straps beyond the ring's outer edge join it to the pads
proc wire_kind {box ring} {
  switch -- [$box getWireShapeType] {
    RING {
      return ring
    }
    FOLLOWPIN {
      return rail
    }
    DRCFILL {
      return landing
    }
    STRIPE {
      lassign $ring rx0 ry0 rx1 ry1
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$ring ne {} && ($x < $rx0 || $x > $rx1 || $y < $ry0 || $y > $ry1)} {
        return pad_link
      }
      return strap
    }
  }
  return [string tolower [$box getWireShapeType]]
}

proc load_rail {rail} {
  set ::wire_bins [dict create]
  set ::via_bins [dict create]
  set ::vias [dict create]
  set net [$::block findNet $rail]
  if {$net eq "NULL"} {
    stop "no net $rail in $::env(DATABASE)"
  }
  set ring {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
        continue
      }
      set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$ring eq {}} {
        set ring $outline
      }
      lassign $ring rx0 ry0 rx1 ry1
      lassign $outline bx0 by0 bx1 by1
      set ring [list [expr {min($rx0, $bx0)}] [expr {min($ry0, $by0)}] [expr {max($rx1, $bx1)}] [expr {max($ry1, $by1)}]]
    }
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        add_rect [[$box getTechLayer] getName] $box [wire_kind $box $ring]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set cuts 0
      lassign [$box getViaXY] via_x via_y
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          add_rect [$layer getName] $shape landing $via_x $via_y
        } elseif {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
          set cut_area [expr {[$shape getDX] * [$shape getDY] / $::dbu / $::dbu}]
        }
      }
      set id [dict size $::vias]
      set outline [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $::dbu}}]
      if {[$box getWireShapeType] eq "RING"} {
        set kind ring
      } elseif {[$via getBottomLayer] ne "NULL" && [[$via getBottomLayer] getName] in $::sram_grid_layers
          && [inside_macro [expr {$via_x / $::dbu}] [expr {$via_y / $::dbu}]]} {
        set kind sram_strap
      } else {
        set kind stack
      }
      dict set ::vias $id [list $cut_layer $cuts $cut_area $outline $kind]
      foreach key [bin_keys $cut_layer {*}$outline] {
        dict lappend ::via_bins $key $id
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        add_rect [[$box getTechLayer] getName] $box pad_pin
      }
    }
  }
  foreach iterm [$net getITerms] {
    set type [[[$iterm getInst] getMaster] getType]
    if {$type eq "BLOCK"} {
      set kind sram_pin
    } elseif {[string match PAD* $type] || $type eq "COVER"} {
      set kind pad_pin
    } else {
      set kind rail
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getType] eq "ROUTING"} {
        add_rect [$layer getName] $rect $kind
      }
    }
  }
}

# Width of a segment: the narrowest shape that holds both ends, across the segment's run (the smaller side
# for a diagonal link inside a wide shape). Where the segment crosses from one shape into an abutting one, the
# narrowest shape under either end counts. One that no shape holds gets the layer's minimum width. Each rule
# can only overstate a density.
set tolerance 0.005
proc across {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  if {abs($y1 - $y0) < $::tolerance} {
    return [expr {$by1 - $by0}]
  } elseif {abs($x1 - $x0) < $::tolerance} {
    return [expr {$bx1 - $bx0}]
  }
  return [expr {min($bx1 - $bx0, $by1 - $by0)}]
}

proc holds {box x y} {
  lassign $box bx0 by0 bx1 by1
  expr {$x >= $bx0 - $::tolerance && $x <= $bx1 + $::tolerance && $y >= $by0 - $::tolerance && $y <= $by1 + $::tolerance}
}

proc segment_width {layer x0 y0 x1 y1} {
  set boxes {}
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    set key "$layer [expr {int(floor($x / $::bin_size))}] [expr {int(floor($y / $::bin_size))}]"
    if {[dict exists $::wire_bins $key]} {
      lappend boxes {*}[dict get $::wire_bins $key]
    }
  }
  set whole ""
  set either ""
  set whole_kind ""
  set either_kind ""
  foreach box [lsort -unique $boxes] {
    set first [holds $box $x0 $y0]
    set second [holds $box $x1 $y1]
    if {!$first && !$second} {
      continue
    }
    set width [across $box $x0 $y0 $x1 $y1]
    set kind [lindex $box 4]
    if {$first && $second && ($whole eq "" || $width < $whole)} {
      set whole $width
      set whole_kind $kind
    } elseif {$first && $second && abs($width - $whole) < $::tolerance && [rank $kind] < [rank $whole_kind]} {
      set whole_kind $kind
    }
    if {$either eq "" || $width < $either} {
      set either $width
      set either_kind $kind
    } elseif {abs($width - $either) < $::tolerance && [rank $kind] < [rank $either_kind]} {
      set either_kind $kind
    }
  }
  if {$whole ne ""} {
    return [list $whole whole $whole_kind]
  }
  return [list $either either $either_kind]
}

# Between shapes of equal width, a segment counts as the wire's own rather than a via's landing
proc rank {kind} {
  expr {$kind eq "landing" ? 1 : 0}
}

# The via array of a cut layer under either end of a via item
proc via_at {cut_layer x0 y0 x1 y1} {
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    set key "$cut_layer [expr {int(floor($x / $::bin_size))}] [expr {int(floor($y / $::bin_size))}]"
    if {![dict exists $::via_bins $key]} {
      continue
    }
    foreach id [dict get $::via_bins $key] {
      lassign [lindex [dict get $::vias $id] 3] bx0 by0 bx1 by1
      if {$x >= $bx0 - $::tolerance && $x <= $bx1 + $::tolerance && $y >= $by0 - $::tolerance && $y <= $by1 + $::tolerance} {
        return $id
      }
    }
  }
  return ""
}

# Current density per item, as a fraction of the LEF limit at the scaled power
set worst [dict create]
set worst_kind [dict create]
proc note {layer ratio text kind limit} {
  if {![dict exists $::worst $layer] || $ratio > [lindex [dict get $::worst $layer] 0]} {
    dict set ::worst $layer [list $ratio $text]
  }
  set key [list $layer $kind]
  if {![dict exists $::worst_kind $key]} {
    dict set ::worst_kind $key [list $ratio $text $limit 1]
  } else {
    lassign [dict get $::worst_kind $key] old_ratio old_text old_limit count
    if {$ratio > $old_ratio} {
      dict set ::worst_kind $key [list $ratio $text $limit [incr count]]
    } else {
      dict set ::worst_kind $key [list $old_ratio $old_text $old_limit [incr count]]
    }
  }
}

foreach file $::env(CURRENTS) {
  regexp {([^/]+)\.current\.csv$} $file -> rail
  load_rail $rail
  set channel [open $file]
  gets $channel
  set rows 0
  set narrowed [dict create]
  set spanning [dict create]
  set via_current [dict create]
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    incr rows
    set milliamps [expr {abs($current) * 1000.0 * $::power_scale}]
    if {$layer0 eq $layer1} {
      lassign [segment_width $layer0 $x0 $y0 $x1 $y1] width fit kind
      if {$width eq ""} {
        set width [dict get $layer_width $layer0]
        set kind outside
        dict incr narrowed $layer0
      } elseif {$fit eq "either"} {
        dict incr spanning $layer0
      }
      set ratio [expr {$milliamps / ([limit_of $layer0 $width] * $width)}]
      note $layer0 $ratio [format "%.3f mA over %.2f um, %s (%.2f, %.2f) to (%.2f, %.2f)" \
        $milliamps $width $rail $x0 $y0 $x1 $y1] $kind [limit_of $layer0 $width]
      continue
    }
    set cut_layer [cut_between $layer0 $layer1]
    set id [via_at $cut_layer $x0 $y0 $x1 $y1]
    if {$id eq ""} {
      # No via of the layout here (one inside a pad or macro): judged as a single cut
      set id "$cut_layer $x0 $y0"
      dict set vias $id [list $cut_layer 1 0 [list $x0 $y0 $x0 $y0] one_cut]
      dict incr narrowed $cut_layer
    }
    if {![dict exists $via_current $id]} {
      dict set via_current $id 0.0
    }
    dict set via_current $id [expr {[dict get $via_current $id] + $milliamps}]
  }
  close $channel

  # A via array carries the sum of its items, shared by its cuts
  dict for {id milliamps} $via_current {
    lassign [dict get $vias $id] cut_layer cuts cut_area outline kind
    set per_cut [expr {$milliamps / $cuts}]
    set ratio [expr {$per_cut / [limit_of $cut_layer $cut_area]}]
    lassign $outline vx0 vy0 vx1 vy1
    note $cut_layer $ratio [format "%.3f mA in %d cut%s, %s (%.2f, %.2f)" \
      $milliamps $cuts [expr {$cuts == 1 ? "" : "s"}] $rail [expr {($vx0 + $vx1) / 2}] [expr {($vy0 + $vy1) / 2}]] \
      $kind [limit_of $cut_layer $cut_area]
  }
  puts "$file: $rows items, [dict size $via_current] via arrays"
  dict for {layer count} $spanning {
    puts "  $count items on $layer span two shapes and take the narrower"
  }
  dict for {layer count} $narrowed {
    puts "  $count items on $layer lie outside the layout's shapes and are judged at the minimum width or as one cut"
  }
}

puts [format "current density at x %.2f power, as a share of the LEF's DC limit (at most %.0f%%)" \
  $power_scale [expr {$density_limit * 100}]]
set overall_ratio -1
foreach layer $layer_order {
  if {![dict exists $worst $layer]} {
    continue
  }
  lassign [dict get $worst $layer] ratio text
  set unit [expr {[dict get $layer_type $layer] eq "CUT" ? "mA a cut" : "mA/um"}]
  set limit_text [join [lmap {key value} [dict get $limits $layer] {set value}] /]
  check {$ratio <= $density_limit} [format "%-9s %5.1f%% of %s %s: %s" \
    $layer [expr {$ratio * 100}] $limit_text $unit $text]
  if {$ratio > $overall_ratio} {
    set overall_ratio $ratio
    set overall "$layer: $text"
  }
}
puts [format "worst item %.1f%% of its limit, %s" [expr {$overall_ratio * 100}] $overall]

# Figures for the power report: the power, each drop, the worst item of every layer and shape kind, and the
# outlines for its drop maps. The last line marks a whole table.
if {[info exists ::env(TABLE)] && $::env(TABLE) ne ""} {
  set channel [open $::env(TABLE) w]
  puts $channel [join [list power $core_mw $power_mw $pad_mw $corner $power_scale $drop_limit_pct $density_limit \
    $run $mode] \t]
  foreach row $drop_rows {
    puts $channel [join [list drop {*}$row] \t]
  }
  foreach layer $layer_order {
    dict for {key value} $worst_kind {
      lassign $key item_layer kind
      if {$item_layer ne $layer} {
        continue
      }
      lassign $value ratio text limit count
      puts $channel [join [list density $layer [dict get $layer_type $layer] $kind $ratio $limit $count $text] \t]
    }
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts $channel [join [list outline die {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $dbu}}]] \t]
  puts $channel [join [list outline core {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / $dbu}}]] \t]
  foreach macro $macro_boxes {
    puts $channel [join [list outline {*}$macro] \t]
  }
  puts $channel end
  close $channel
}

if {$failures} {
  puts "check_power: $failures failed"
  exit 1
}
puts "check_power: all pass"

# Utilization of the placed design, and the outline that 52% of the synthesized cells and SRAMs would give

set start_utilization 52.0

proc stop {text} {
  puts "FAIL  $text"
  puts "check_utilization: can't run"
  exit 1
}

foreach name {DATABASE NETLIST LEFS CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach file [list $::env(DATABASE) $::env(NETLIST) $::env(CONFIG) {*}$::env(LEFS)] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "missing or empty: $file"
  }
}

# Settings as the flow's make include gives them
set settings [dict create]
set channel [open $::env(CONFIG)]
foreach line [split [read $channel] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $channel
foreach name {DIE_AREA CORE_AREA PLACE_DENSITY MACRO_PLACE_HALO FILL_CELLS} {
  if {![dict exists $settings $name]} {
    stop "$name is not in $::env(CONFIG)"
  }
}
if {![regexp {^\$\((\w+)\)} [dict get $settings MACRO_PLACE_HALO] -> halo_name]} {
  set halo [lindex [dict get $settings MACRO_PLACE_HALO] 0]
} else {
  set halo [dict get $settings $halo_name]
}
set place_density [dict get $settings PLACE_DENSITY]
foreach value [list $halo $place_density {*}[dict get $settings DIE_AREA] {*}[dict get $settings CORE_AREA]] {
  if {![string is double -strict $value]} {
    stop "unparsed setting in $::env(CONFIG): $value"
  }
}

# Cell sizes and classes from the LEFs
set sizes [dict create]
set classes [dict create]
foreach lef $::env(LEFS) {
  set channel [open $lef]
  set macro ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {$macro eq ""} {
      continue
    }
    if {[regexp {^\s*CLASS\s+([^;]+?)\s*;} $line -> class] && ![dict exists $classes $macro]} {
      dict set classes $macro $class
    } elseif {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      dict set sizes $macro [expr {$width * $height}]
    } elseif {[regexp "^\\s*END\\s+[string map {. \\.} $macro]\\s*$" $line]} {
      set macro ""
    }
  }
  close $channel
}

# Synthesized cells: every instance of the netlist by its master
set counts [dict create]
set channel [open $::env(NETLIST)]
set modules 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*module\s} $line]} {
    incr modules
  } elseif {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\($} $line -> master instance]} {
    if {![dict exists $sizes $master]} {
      stop "$::env(NETLIST): $master of $instance has no LEF"
    }
    dict incr counts $master
  }
}
close $channel
if {$modules != 1 || [dict size $counts] == 0} {
  stop "$::env(NETLIST): $modules modules, [dict size $counts] masters; a flat netlist is expected"
}
set synth_cells 0.0
set synth_buffers 0.0
set synth_srams 0.0
set synth_pads 0
dict for {master count} $counts {
  set area [expr {$count * [dict get $sizes $master]}]
  set class [dict get $classes $master]
  if {[string match BLOCK* $class]} {
    set synth_srams [expr {$synth_srams + $area}]
  } elseif {![string match CORE* $class]} {
    incr synth_pads $count
  } else {
    set synth_cells [expr {$synth_cells + $area}]
    if {[string match *_buf_* $master]} {
      set synth_buffers [expr {$synth_buffers + $area}]
    }
  }
}
set core_area [dict get $settings CORE_AREA]
set die_area [dict get $settings DIE_AREA]
set core_width [expr {[lindex $core_area 2] - [lindex $core_area 0]}]
set core_height [expr {[lindex $core_area 3] - [lindex $core_area 1]}]
set die_width [expr {[lindex $die_area 2] - [lindex $die_area 0]}]
set ring_margin [expr {$die_width - $core_width}]
set start_side [expr {sqrt(($synth_cells + $synth_srams) / ($start_utilization / 100))}]
puts [format "synthesized cells %.0f um2 with their buffers (%.0f um2 without), leaving out the %d pads and the SRAMs" \
  $synth_cells [expr {$synth_cells - $synth_buffers}] $synth_pads]
puts [format "synthesized SRAMs %.0f um2" $synth_srams]
puts [format "at %.0f%%: a core of %.1f um square, and a die of %.1f um with the %.1f um that pads and ring add across" \
  $start_utilization $start_side [expr {$start_side + $ring_margin}] $ring_margin]
puts [format "pads: a die of %.1f um by %.1f um (DIE_AREA), a core of %.2f by %.2f um (CORE_AREA), %.1f%% at the start" \
  $die_width [expr {[lindex $die_area 3] - [lindex $die_area 1]}] $core_width $core_height \
  [expr {100 * ($synth_cells + $synth_srams) / ($core_width * $core_height)}]]
if {$start_side < min($core_width, $core_height)} {
  puts "the pads set the outline"
} else {
  puts "the 52% start sets the outline"
}

# Placed design
if {[file extension $::env(DATABASE)] eq ".def"} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DATABASE)
} else {
  read_db $::env(DATABASE)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no block in $::env(DATABASE)"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / $dbu}}]
set placed_core [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

set fill [dict get $settings FILL_CELLS]
set cell_area 0.0
set sram_area 0.0
set cells 0
set keep_outs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    set box [$inst getBBox]
    lassign $core_box cx0 cy0 cx1 cy1
    lappend keep_outs [list \
      [expr {max($cx0, [$box xMin] / $dbu - $halo)}] [expr {max($cy0, [$box yMin] / $dbu - $halo)}] \
      [expr {min($cx1, [$box xMax] / $dbu + $halo)}] [expr {min($cy1, [$box yMax] / $dbu + $halo)}]]
  } elseif {[$master isCore] && [$master getName] ni $fill && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0 || $keep_outs eq {}} {
  stop "$::env(DATABASE) holds $cells cells and [llength $keep_outs] SRAMs"
}

# Area of the union of the SRAMs and their halos, on the grid of their edges
set xs [lsort -real -unique [concat {*}[lmap box $keep_outs {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -real -unique [concat {*}[lmap box $keep_outs {list [lindex $box 1] [lindex $box 3]}]]]
set kept 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
    set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
    foreach box $keep_outs {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set kept [expr {$kept + ([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
        break
      }
    }
  }
}
set free [expr {$placed_core - $kept}]
set utilization [expr {100 * ($cell_area + $sram_area) / $placed_core}]

# The placer spreads the cells to PLACE_DENSITY over the core left free of the SRAMs and their halos, so
# the bar is the utilization at which the cells fill that area to exactly that density
set implied [expr {100 * ($sram_area + $place_density * $free) / $placed_core}]
if {[info exists ::env(UTILIZATION_LIMIT)] && $::env(UTILIZATION_LIMIT) ne ""} {
  set limit $::env(UTILIZATION_LIMIT)
  set limit_source "UTILIZATION_LIMIT"
} else {
  set limit $implied
  set limit_source "PLACE_DENSITY $place_density over the free core"
}
if {![string is double -strict $limit]} {
  stop "UTILIZATION_LIMIT is not a number: $limit"
}

puts "placed design [file tail $::env(DATABASE)]:"
puts [format "  core %.0f um2 (%.2f by %.2f um)" $placed_core [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
puts [format "  SRAMs %.0f um2, with their %s um halos %.0f um2" $sram_area $halo $kept]
puts [format "  standard cells %.0f um2 in %d cells, without fill and tap cells" $cell_area $cells]
puts [format "  cells over the free core %.1f%% (PLACE_DENSITY %.0f%%)" [expr {100 * $cell_area / $free}] \
  [expr {100 * $place_density}]]
set text [format "utilization %.1f%% (cells and SRAMs over the core), at most %.1f%% (%s)" \
  $utilization $limit $limit_source]
if {$utilization > $limit} {
  puts "FAIL  $text"
  puts "check_utilization: 1 failed"
  exit 1
}
puts "pass  $text"
puts "check_utilization: all pass"

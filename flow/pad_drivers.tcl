# Drivers beside the output and bidirectional pads
# An output pad's delay into the board load grows with the transition at its core-side input, by
# about 0.5 ns for each ns at the slow corner, and placement leaves some pads at the end of a long,
# weakly driven wire (1.46 ns at flash_dq[5] in signoff-03). Each input gets its own buffer on the
# row next to the pad's pin, so that the long wire ends in a buffer's input and the pad sees a short
# one. The buffers are fixed in place and kept from repair, and so are their short nets: hold repair
# had put its delay cells between them and the pads (0.40 ns transitions, run flow-13). flash_sck
# already has its buffer at the pad.
source [file join [file dirname [info script]] pads.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set driver_master [[ord::get_db] findMaster $::env(PAD_DRIVER)]
set width [$driver_master getWidth]
set height [$driver_master getHeight]
set halo [expr {$::env(SRAM_HALO) * [$block getDbUnitsPerMicron]}]

# Places taken: macros with their halos, then each driver placed
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc overlaps {x y width height boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x < $x2 && $x + $width > $x1 && $y < $y2 && $y + $height > $y1} {
      return 1
    }
  }
  return 0
}

# The free site nearest to a point, on a row of the core, the site grid snapped
proc driver_site {x y} {
  upvar width width height height taken taken block block
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_x [expr {[$box xMin] + round(double(min(max($x, [$box xMin]), [$box xMax] - $width) - [$box xMin]) / $site) * $site}]
    if {$row_x + $width > [$box xMax]} {
      set row_x [expr {$row_x - $site}]
    }
    set row_y [$box yMin]
    if {[overlaps $row_x $row_y $width $height $taken]} {
      continue
    }
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$best == {} || $distance < [lindex $best 0]} {
      set best [list $distance $row_x $row_y [$row getOrient]]
    }
  }
  return $best
}

set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad*Out* $master]} {
    continue
  }
  foreach pin_name {c2p c2p_en} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set source {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set source $other
      }
    }
    if {$source == {}} {
      utl::error FLW 140 "[$inst getName]/$pin_name has no driver."
    }
    if {[[$source getInst] getName] == "u_core.u_flash_seq.u_sck_buffer.u_cell"} {
      continue
    }

    lassign [$iterm getAvgXY] found pin_x pin_y
    set site [driver_site $pin_x $pin_y]
    if {$site == {}} {
      utl::error FLW 142 "No free row for the driver of [$inst getName]/$pin_name."
    }
    lassign $site distance x y orient
    set name "[$inst getName]_${pin_name}_driver"
    set driver [odb::dbInst_create $block $driver_master $name]
    $driver setOrient $orient
    $driver setLocation $x $y
    $driver setPlacementStatus FIRM
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set short [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $short
    [$driver findITerm A] connect $net
    [$driver findITerm X] connect $short
    $driver setDoNotTouch 1
    $short setDoNotTouch 1
    incr count
  }
}
global_connect
utl::info FLW 141 "Pad inputs: $count drivers ($::env(PAD_DRIVER)) at the pads."

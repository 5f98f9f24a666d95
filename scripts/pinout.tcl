# Pinout of a layout's DEF in reStructuredText, for doc/pinout.rst

set def_file $::env(DEF)
set output $::env(OUTPUT)

set failures {}
proc fail {text} {
  puts "pinout: FAIL: $text"
  lappend ::failures $text
}

if {![file isfile $def_file] || [file size $def_file] == 0} {
  puts "pinout: FAIL: no DEF $def_file"
  exit 1
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
if {$block == "NULL"} {
  puts "pinout: FAIL: $def_file holds no design"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The plan's pad table
set planned_counts {south 26 east 22 north 21 west 20}
set planned_total 89

set supply_kinds {
  sg13g2_IOPadVdd VDD
  sg13g2_IOPadVss VSS
  sg13g2_IOPadIOVdd IOVDD
  sg13g2_IOPadIOVss IOVSS
}
set supply_roles {
  VDD {core supply}
  VSS {core ground}
  IOVDD {I/O supply}
  IOVSS {I/O ground}
}

proc um {value} {
  set text [format %.3f [expr {$value / double($::dbu)}]]
  return [regsub {\.?0+$} $text {}]
}

# Edge of a pad cell: the die side nearest its outline
proc edge_of {box} {
  set gaps [list \
    south [expr {[$box yMin] - [$::die yMin]}] \
    north [expr {[$::die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$::die xMin]}] \
    east [expr {[$::die xMax] - [$box xMax]}]]
  set best {}
  foreach {edge gap} $gaps {
    if {$best == {} || $gap < $best_gap} {
      set best $edge
      set best_gap $gap
    }
  }
  return $best
}

# Pad cells and bond pads
set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    lappend pads $inst
  } elseif {[string match COVER* $type] && [$inst findITerm pad] != "NULL"} {
    lappend bond_pads $inst
  }
}
if {[llength $pads] != $planned_total} {
  fail "found [llength $pads] pads, not the plan's $planned_total"
}

# Bond pad of a pad cell: outside it toward the die edge, centred within its width, on its net
proc bond_pad_of {pad edge} {
  set box [$pad getBBox]
  set found {}
  foreach bond $::bond_pads {
    set bond_box [$bond getBBox]
    set x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]
    set y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]
    switch $edge {
      south {set outside [expr {[$bond_box yMax] <= [$box yMin] && $x > [$box xMin] && $x < [$box xMax]}]}
      north {set outside [expr {[$bond_box yMin] >= [$box yMax] && $x > [$box xMin] && $x < [$box xMax]}]}
      west {set outside [expr {[$bond_box xMax] <= [$box xMin] && $y > [$box yMin] && $y < [$box yMax]}]}
      east {set outside [expr {[$bond_box xMin] >= [$box xMax] && $y > [$box yMin] && $y < [$box yMax]}]}
    }
    if {$outside} {
      lappend found $bond
    }
  }
  return $found
}

set rows {}
set claimed {}
foreach pad $pads {
  set name [$pad getName]
  set master [$pad getMaster]
  set cell [$master getName]
  set type [$master getType]
  set box [$pad getBBox]
  set edge [edge_of $box]

  # Signal or supply
  set signal {}
  set direction {}
  set drive {}
  if {$type == "PAD_POWER"} {
    if {[dict exists $supply_kinds $cell]} {
      set signal [dict get $supply_kinds $cell]
      set direction [expr {[string match *SS $signal] ? "ground" : "supply"}]
    } else {
      fail "$name: supply pad cell $cell is not known"
    }
  } else {
    set iterm [$pad findITerm pad]
    set net [expr {$iterm == "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net == "NULL" || [llength [$net getBTerms]] != 1} {
      fail "$name: its pad pin reaches no port"
    } else {
      set bterm [lindex [$net getBTerms] 0]
      set signal [$bterm getName]
      set direction [string tolower [$bterm getIoType]]
      set expected [string tolower [string range $type 4 end]]
      if {$direction != $expected} {
        fail "$name: port $signal is $direction on a pad cell of class $type"
      }
    }
    if {$type == "PAD_INPUT"} {
      set drive input
    } elseif {[regexp {(\d+)mA$} $cell -> milliamps]} {
      set drive "$milliamps mA"
    } else {
      fail "$name: no drive in the pad cell name $cell"
    }
  }

  # Bond pad on the same net
  set x {}
  set y {}
  set bonds [bond_pad_of $pad $edge]
  if {[llength $bonds] != 1} {
    fail "$name ($signal) has [expr {[llength $bonds] == 0 ? "no" : [llength $bonds]}] bond pad in front of it"
  } else {
    set bond [lindex $bonds 0]
    set bond_net [[$bond findITerm pad] getNet]
    if {$bond_net == "NULL" || [$bond_net getName] != $signal} {
      fail "$name ($signal): bond pad [$bond getName] is not on net $signal"
    }
    if {$bond in $claimed} {
      fail "bond pad [$bond getName] is in front of two pads"
    }
    lappend claimed $bond
    set bond_box [$bond getBBox]
    set x [um [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0}]]
    set y [um [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0}]]
  }

  # Walk anticlockwise from the south-west corner
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  switch $edge {
    south {set key $centre_x}
    east {set key $centre_y}
    north {set key [expr {-$centre_x}]}
    west {set key [expr {-$centre_y}]}
  }
  lappend rows [list $edge $key $signal $direction $cell $drive $x $y $name]
}

# Edge counts against the plan
set by_edge [dict create]
foreach edge [dict keys $planned_counts] {
  dict set by_edge $edge {}
}
foreach row $rows {
  dict lappend by_edge [lindex $row 0] $row
}
dict for {edge planned} $planned_counts {
  set count [llength [dict get $by_edge $edge]]
  if {$count != $planned} {
    fail "the $edge edge has $count pads, the plan has $planned"
  }
}
if {[llength $bond_pads] != $planned_total} {
  fail "found [llength $bond_pads] bond pads, not $planned_total"
}

if {[llength $failures] > 0} {
  puts "pinout: FAIL: [llength $failures] faults in $def_file, $output not written"
  exit 1
}

# The table
proc table {header rows} {
  set widths {}
  foreach title $header {
    lappend widths [string length $title]
  }
  foreach row $rows {
    set column 0
    foreach field $row {
      set width [string length $field]
      if {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set rule [join $rule "  "]
  set lines [list $rule]
  foreach line [concat [list $header] [list {}] $rows] {
    if {$line == {}} {
      lappend lines $rule
      continue
    }
    set fields {}
    set column 0
    foreach field $line {
      lappend fields [format %-*s [lindex $widths $column] $field]
      incr column
    }
    lappend lines [string trimright [join $fields "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

set walks {
  south {west to east}
  east {south to north}
  north {east to west}
  west {north to south}
}
set digest [string range [lindex [exec sha256sum $def_file] 0] 0 15]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Paragraphs wrapped at 120 characters
proc paragraph {words} {
  set lines {}
  set line {}
  foreach word [regexp -all -inline {\S+} $words] {
    if {$line != {} && [string length "$line $word"] > 120} {
      lappend lines $line
      set line $word
    } else {
      set line [expr {$line == {} ? $word : "$line $word"}]
    }
  }
  lappend lines $line
  return [join $lines \n]
}

set text {}
lappend text ".. Generated by scripts/pinout.tcl (make pinout) from the final DEF. Do not edit by hand."
lappend text {}
lappend text "Chafer-CLD pinout"
lappend text "================="
lappend text {}
lappend text [paragraph "The die of ``[$block getName]`` is $die_width by $die_height um and carries [llength $rows] pads, each a\
  pad cell of the IHP SG13G2 I/O library with a 70 by 70 um bond pad outside it. Pads are numbered anticlockwise as seen\
  from above the die, starting at the south-west corner: the south edge from west to east, the east edge from south to\
  north, the north edge from east to west and the west edge from north to south. Bond pad centres are in um from the\
  die's south-west corner."]
lappend text {}
lappend text [paragraph "The table was read from ``$def_file`` (SHA-256 $digest...)."]
lappend text {}

# Supplies and the corner slot
set supply_rows {}
foreach kind {VDD VSS IOVDD IOVSS} {
  set numbers {}
  set edges {}
  set number 0
  foreach edge {south east north west} {
    foreach row [lsort -real -index 1 [dict get $by_edge $edge]] {
      incr number
      if {[lindex $row 2] == $kind} {
        lappend numbers $number
        lappend edges $edge
      }
    }
  }
  set edge_list {}
  foreach edge {south east north west} {
    set count [llength [lsearch -all $edges $edge]]
    if {$count == 1} {
      lappend edge_list $edge
    } elseif {$count > 1} {
      lappend edge_list "$edge x$count"
    }
  }
  lappend supply_rows [list $kind [dict get $supply_roles $kind] [llength $numbers] [join $numbers ", "] \
    [join $edge_list ", "]]
}
lappend text "Supplies"
lappend text "--------"
lappend text {}
lappend text [table {supply role pads numbers edges} $supply_rows]
lappend text {}

set west_rows [lsort -real -index 1 [dict get $by_edge west]]
set corner_row [lindex $west_rows end]
lappend text [paragraph "The south-west corner slot, the southernmost pad of the west edge, holds\
  ``[lindex $corner_row 2]`` (pad [llength $rows])."]
lappend text {}

set number 0
foreach edge {south east north west} {
  set edge_rows {}
  foreach row [lsort -real -index 1 [dict get $by_edge $edge]] {
    incr number
    lassign $row - - signal direction cell drive x y
    lappend edge_rows [list $number "``$signal``" $direction "``$cell``" $drive $x $y]
  }
  set title "[string totitle $edge] edge, [dict get $walks $edge]"
  lappend text $title
  lappend text [string repeat - [string length $title]]
  lappend text {}
  lappend text [table {pad signal direction {pad cell} drive {x (um)} {y (um)}} $edge_rows]
  lappend text {}
}

file mkdir [file dirname $output]
set temporary $output.new
set channel [open $temporary w]
puts -nonewline $channel [join $text \n]
close $channel
file rename -force $temporary $output
puts "pinout: PASS: [llength $rows] pads (south [llength [dict get $by_edge south]], east\
  [llength [dict get $by_edge east]], north [llength [dict get $by_edge north]], west\
  [llength [dict get $by_edge west]]), each with its bond pad, written to $output"

# Pad ring alone, for the test cases: with RING_DEF set, everything but the pads and bond pads is removed
# and the rest written there
if {[info exists ::env(RING_DEF)] && $::env(RING_DEF) != ""} {
  set keep [dict create]
  foreach inst [concat $pads $bond_pads] {
    dict set keep [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {![dict exists $keep [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach row [$block getRows] {
    odb::dbRow_destroy $row
  }
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_def $::env(RING_DEF)
  set channel [open $::env(RING_DEF)]
  set ring [read $channel]
  close $channel
  set channel [open $::env(RING_DEF) w]
  puts $channel "# Pad ring of [file tail $def_file] alone, written by scripts/pinout.tcl (make pinout-ring-case)"
  puts -nonewline $channel $ring
  close $channel
  puts "pinout: pad ring written to $::env(RING_DEF)"
}

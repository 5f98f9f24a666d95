# Pad ring: pads placed by query from the pad table, then corners, fillers and bond pads

source [file join [file dirname [info script]] pads.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply pads by kind, in order of instance name
set supply_pads [dict create]
dict for {kind master} $supply_masters {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $master} {
      lappend names [$inst getName]
    }
  }
  dict set supply_pads $kind [lsort $names]
}

# Ring supplies of the pad cells, named before abutment joins them
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad rows: sites of the platform's pad cells, 1 um steps along each edge
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $pad_ring_offset

set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set corner_size 180
set pad_width 80
set edge_start [expr {$pad_ring_offset + $corner_size}]
set edge_length [expr {$die_width - 2 * $edge_start}]

# Each edge: the filler beside supply pads first, then the rest spread evenly over the gaps
dict for {edge names} $pad_edges {
  set row IO_[string toupper $edge]
  set pads {}
  set supply {}
  foreach name $names {
    if {[dict exists $supply_pads $name]} {
      set rest [dict get $supply_pads $name]
      if {$rest == {}} {
        utl::error FLW 3 "The pad table needs another $name pad than the netlist holds."
      }
      set index [lsearch $rest *$edge*]
      if {$index < 0} {
        set index 0
      }
      lappend pads [$block findInst [lindex $rest $index]]
      dict set supply_pads $name [lreplace $rest $index $index]
      lappend supply 1
    } else {
      lappend pads [pad_of_port $name]
      lappend supply 0
    }
  }

  set count [llength $pads]
  set gaps [list 0]
  for {set i 1} {$i < $count} {incr i} {
    set beside_supply [expr {[lindex $supply [expr {$i - 1}]] || [lindex $supply $i]}]
    lappend gaps [expr {$beside_supply ? $supply_pad_spacing : 0}]
  }
  lappend gaps 0
  set spare [expr {$edge_length - $count * $pad_width - [tcl::mathop::+ {*}$gaps]}]
  if {$spare < 0} {
    utl::error FLW 4 "The $edge edge is [expr {-$spare}] um short for its pads."
  }
  set share [expr {int($spare / ($count + 1))}]

  set location [expr {$edge_start + $share + ($spare - $share * ($count + 1)) / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set location [expr {$location + [lindex $gaps $i] + ($i > 0 ? $share : 0)}]
    place_pad -row $row -location $location [[lindex $pads $i] getName]
    set location [expr {$location + $pad_width}]
  }
}

dict for {kind rest} $supply_pads {
  if {$rest != {}} {
    utl::error FLW 5 "Supply pads left out of the pad table: $rest"
  }
}

place_corners sg13g2_Corner
foreach edge {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$edge sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
global_connect

# Bond pads outside the pad cells, and the ports on the pad cells
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pad_cells
source [file join [file dirname [info script]] port_pins.tcl]
remove_io_rows


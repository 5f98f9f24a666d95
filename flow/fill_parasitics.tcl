# Extraction with the metal fill: the fill shapes from the final GDS join the database as wires of
# one grounded net, since the extractor reads no fill objects (a run with 800,000 fill squares on
# Metal2 and Metal3 wrote the same parasitics as one without). Grounded fill gives each wire more
# capacitance than the floating fill that is drawn, so the timing from this SPEF is an estimate
# on the slow side.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The same extraction without the fill, for comparison, where FILL_SHAPES is empty
if {$::env(FILL_SHAPES) != {}} {
  set net [odb::dbNet_create $block metal_fill]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set file [open $::env(FILL_SHAPES)]
  set count 0
  while {[gets $file line] >= 0} {
    lassign $line name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer == "NULL" || $y2 == {}} {
      utl::error FLW 152 "Unreadable fill shape: $line"
    }
    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 FILLWIRE
    incr count
  }
  close $file
  if {$count == 0} {
    utl::error FLW 150 "No fill shapes in $::env(FILL_SHAPES)."
  }
  utl::info FLW 151 "Metal fill: $count shapes on the grounded net metal_fill."
}

source $::env(EXTRACTION_HOOK)
source [file join [file dirname [info script]] cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT).spef

# Slow corner's maximum RC and fast corner's minimum, as the flow's other checks take them
set in [open $::env(OUTPUT).spef]
set text [read $in]
close $in
foreach {suffix scale} [list max $::env(RC_CAPACITANCE_SCALE) min $::env(RC_MIN_CAPACITANCE_SCALE)] {
  set scaled $text
  if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled]} {
    utl::error FLW 153 "No capacitance unit in $::env(OUTPUT).spef."
  }
  set out [open $::env(OUTPUT).$suffix.spef w]
  puts -nonewline $out $scaled
  close $out
}

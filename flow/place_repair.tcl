# Setup repair at placement, in every mode at the slow corner
# The flow's constraints hold the functional mode alone, so the shift mode's paths (scan_en
# into the falling-edge flops at the chain heads) would first be seen after routing. Each mode
# gets a scene of its own, and one repair serves them all before the clock tree.

# Spares go into free sites after the first detailed placement, every other cell locked meanwhile, so the
# placement around them stays as it was; from then on they are fixed
source [file join [file dirname [info script]] spares.tcl]
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
utl::info FLW 221 "Spares fixed in place: $spares, placement violations [check_placement -verbose]."

foreach sdc $::env(MODE_SDCS) {
  set mode [file rootname [file tail $sdc]]
  read_sdc -mode $mode $sdc
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
}
# Repairs aim at the slow corner's maximum RC, as the checks time it
source [file join [file dirname [info script]] slow_corner_rc.tcl]

estimate_parasitics -placement
report_wns
report_tns

repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring
utl::info FLW 70 "Placement violations after repair [check_placement -verbose]."

estimate_parasitics -placement
report_wns
report_tns

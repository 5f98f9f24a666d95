# Setup repair at placement, in every mode at the slow corner
# The flow's constraints hold the functional mode alone, so the shift mode's paths (scan_en
# into the falling-edge flops at the chain heads) would first be seen after routing. Each mode
# gets a scene of its own, and one repair serves them all before the clock tree.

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

# Timing repair behind the clock tree, in every mode, setup at the slow corner and hold at both
# The constraints are read again with the tree built, so the clocks are propagated and the port
# budgets count from the mean clock arrival at the registers.

# Clock nets within the fanout limit, then the port registers' clocks, in the functional constraints
# that the flow loaded
source [file join [file dirname [info script]] clock_fanout.tcl]
source [file join [file dirname [info script]] slow_corner_rc.tcl]
source [file join [file dirname [info script]] clock_ports.tcl]

set ::clock_tree_built 1
foreach sdc $::env(MODE_SDCS) {
  set mode [file rootname [file tail $sdc]]
  read_sdc -mode $mode $sdc
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}

# Balance and repairs aim at the slow corner's maximum RC, as the checks time it
source [file join [file dirname [info script]] slow_corner_rc.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

repair_timing -setup -hold -repair_tns 100 -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
optimize_mirroring
utl::info FLW 90 "Placement violations after repair [check_placement -verbose]."

estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

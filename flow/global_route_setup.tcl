# Global routing capacity by layer, set here and not at the floorplan, so that the placer's own
# estimate keeps the platform's
source [file join [file dirname [info script]] global_route_layers.tcl]

# Every mode at the slow and fast corners for the repairs after global routing, as behind the
# clock tree
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDCS) {
  set mode [file rootname [file tail $sdc]]
  read_sdc -mode $mode $sdc
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
source [file join [file dirname [info script]] slow_corner_rc.tcl]

# Global routing capacity by layer, set here and not at the floorplan, so that the placer's own
# estimate keeps the platform's. Metal2 and Metal3 keep some room for pin access beside the
# rails. Metal2 and Metal4 alone run upright through the 40 um gaps between the banks, so they
# keep nearly all their tracks.
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.15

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

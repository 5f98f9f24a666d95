# Nets that the metal fill keeps back from: every net of the setup paths of one mode whose slack at the
# slow corner is below CRITICAL_SLACK, up to PATHS_PER_ENDPOINT paths an endpoint, and where
# CLOCK_NETS is 1 the nets of the clock trees as well, since fill on a clock net moves hold

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file join [file dirname [info script]] slow_corner_rc.tcl]
read_spef $::env(SPEF)

set path_ends [find_timing_paths -path_delay max -slack_max $::env(CRITICAL_SLACK) -group_path_count 1000000 \
  -endpoint_path_count $::env(PATHS_PER_ENDPOINT)]
set nets [dict create]
set endpoints [dict create]
foreach path_end $path_ends {
  dict set endpoints [get_full_name [get_property $path_end endpoint]] 1
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      set net [get_nets -quiet [get_full_name $pin]]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    # Port nets run from pad to bond pad inside the ring, where no fill is drawn, and are special
    if {$net != {} && ![[sta::sta_to_db_net $net] isSpecial]} {
      dict set nets [get_full_name $net] 1
    }
  }
}
set data_nets [dict size $nets]

if {$::env(CLOCK_NETS)} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] == "CLOCK" && ![$net isSpecial]} {
      dict set nets [$net getName] 1
    }
  }
}

set out [open $::env(OUT) w]
foreach name [lsort [dict keys $nets]] {
  puts $out $name
}
close $out
utl::info FLW 175 [format "Mode %s: %d endpoints below %.2f ns, %d nets on their paths, %d with the clock nets." \
  $::env(MODE) [dict size $endpoints] $::env(CRITICAL_SLACK) $data_nets [dict size $nets]]

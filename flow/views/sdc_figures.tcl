# Figures of one mode's constraints on the netlist view, to compare a written SDC with its source:
# the clocks, the worst slacks and the timer's own checks of the constraints

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set setup [format "setup worst %.4f total %.4f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
set hold [format "hold worst %.4f total %.4f" [sta::worst_slack -min] [sta::total_negative_slack -min]]

set figures [open $::env(FIGURES) w]
puts $figures "Netlist without parasitics, for comparison only"
foreach name [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set clock [get_clocks $name]
  puts $figures [format "clock %s period %.4f waveform %s" $name [get_property $clock period] \
    [lmap edge [$clock waveform] {format %.4f [sta::time_sta_ui $edge]}]]
}
puts $figures $setup
puts $figures $hold
with_output_to_variable checks {check_setup -verbose}
puts $figures $checks
close $figures
puts "SDC $::env(SDC): [llength [all_clocks]] clocks, $setup, $hold, figures in $::env(FIGURES)"

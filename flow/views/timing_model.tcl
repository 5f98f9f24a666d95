# Timing model of the chip at one corner, from the final layout and its extracted wires. Only that
# corner is loaded, since with several the fast model takes the slow corner's clock latency.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# flash_sck is host_clk divided by a register on its falling edge. The model writes a port's delay
# only from a timed path, and gives a clock that a register divides none, so the pin had no arc.
# The two divided clocks give way to an output check from that edge; its value is no budget, and
# every other pin keeps the arcs that it has with them.
delete_generated_clock [get_clocks {flash_sck flash_sck_divided}]
set_output_delay 0.0 -clock host_clk -clock_fall [get_ports flash_sck]

write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(TOP) $::env(LIBERTY)

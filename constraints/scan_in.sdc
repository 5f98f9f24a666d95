# Scan inputs while scan_en is held low

# host_addr[7:0] also feed the heads of the eight scan chains, which ignore them while scan_en is low.
# Into the core and strobe chains these are paths from host_clk into core_clk or flash_dqs, and into
# the host chain a path to its falling-edge head, half a cycle after the port's 4.5 ns budget. They
# take a bound instead of a clock relation: the tester's 16 ns, since only shift mode reads these pins,
# and the hold buffers that shift mode needs at each head lie on this path. The equivalence check,
# with scan_en held low, proves that no scan-data pin reaches a register in these modes.
set scan_inputs [get_ports {host_addr[0] host_addr[1] host_addr[2] host_addr[3] host_addr[4] host_addr[5] host_addr[6] host_addr[7]}]
# Scan flops exist from the floorplan on; before that there is nothing to bound
set scan_heads [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_heads] > 0} {
  set_max_delay 16.0 -ignore_clock_latency -from $scan_inputs -to $scan_heads
  # The head does not sample its scan input here, so there is no hold requirement
  set_false_path -hold -from $scan_inputs -to $scan_heads
}

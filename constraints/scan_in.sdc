# Scan inputs while scan_en is held low

# host_addr[7:0] also feed the heads of the eight scan chains. A chain outside the host domain makes
# its scan input a path from host_clk into core_clk or flash_dqs, which the head ignores while scan_en
# is low, so it takes a bound and no clock relation. The bound is the tester's 16 ns, since only shift
# mode reads these pins, and the hold buffers that shift mode needs at each head lie on this path.
set scan_inputs [get_ports {host_addr[0] host_addr[1] host_addr[2] host_addr[3] host_addr[4] host_addr[5] host_addr[6] host_addr[7]}]
set_max_delay 16.0 -ignore_clock_latency -from $scan_inputs -to [get_clocks {core_clk flash_dqs}]
# The head does not sample its scan input here, so there is no hold requirement
set_false_path -hold -from $scan_inputs -to [get_clocks {core_clk flash_dqs}]

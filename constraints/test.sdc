# Scan shift and capture, every flop on core_clk through the test clock muxes

# Tester clock at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# host_rclk forwards the muxed host clock, which is core_clk here
create_generated_clock -name host_rclk -source [get_ports core_clk] -divide_by 1 [get_ports host_rclk]

set_clock_uncertainty -setup 1.20 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Tester budgets, 40% of the period on every port, from the clock's edge at its pad
set tester [list -clock core_clk]

set tester_inputs [get_ports {host_clk host_rst_n host_req host_addr[*] core_rst_n scan_en bist_en flash_dqs flash_dq[*]}]
set_input_delay {*}$tester -max 16.0 $tester_inputs
set_input_delay {*}$tester -min 0.0 $tester_inputs

set tester_outputs [get_ports {host_ready host_rvalid host_rerr host_rdata[*] flash_cs_n flash_dq[*]}]
set_output_delay {*}$tester -max 16.0 $tester_outputs
set_output_delay {*}$tester -min 0.0 $tester_outputs

# flash_sck toggles on the falling clock edge in every mode, so its tester window counts from that edge
set_output_delay {*}$tester -clock_fall -max 16.0 [get_ports flash_sck]
set_output_delay {*}$tester -clock_fall -min 0.0 [get_ports flash_sck]

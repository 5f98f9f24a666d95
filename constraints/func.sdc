# Functional mode

# Files are named from the project's root, where synthesis, the flow and sign-off read them
source constraints/clocks.sdc

# Test clock muxes pass the functional clocks and scan is off
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/board.sdc
source constraints/derates.sdc
source /opt/signoff/sdc.tcl
source constraints/host_port.sdc
source constraints/flash_port.sdc
source constraints/crossings.sdc
source constraints/scan_in.sdc

# bist_en is asynchronous and meets a synchronizer first, so it takes a bound and no port budget
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports bist_en]
# Its synchronizer retimes it, so it has no hold requirement
set_false_path -hold -from [get_ports bist_en]

# The timer needs an arrival on bist_en to apply the bound above; zero takes no budget
set_input_delay 0.0 -clock core_clk [get_ports bist_en]

# Scan shift mode

# Test clock muxes put every flop on core_clk and bypass the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# Files are named from the project's root, where synthesis, the flow and sign-off read them
source constraints/board.sdc
source constraints/derates.sdc
source /opt/signoff/sdc.tcl
source constraints/test.sdc

# Memory BIST mode

# Files are named from the project's root, where synthesis, the flow and sign-off read them
source constraints/clocks.sdc

# Test clock muxes pass the functional clocks and scan is off
set_case_analysis 0 [get_ports {test_mode scan_en}]
# BIST held on for the whole March run
set_case_analysis 1 [get_ports bist_en]

source constraints/board.sdc
source constraints/derates.sdc
source /opt/signoff/sdc.tcl
source constraints/host_port.sdc
source constraints/flash_port.sdc
source constraints/crossings.sdc
source constraints/scan_in.sdc

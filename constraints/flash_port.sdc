# Flash port, at the west pads, with budgets from each clock's edge at its pad

# Read data on both strobe edges
set strobe [list -clock flash_dqs]
set flash_data [get_ports {flash_dq[*]}]
set_input_delay {*}$strobe -max 4.5 $flash_data
set_input_delay {*}$strobe -min 0.0 $flash_data
set_input_delay {*}$strobe -clock_fall -add_delay -max 4.5 $flash_data
set_input_delay {*}$strobe -clock_fall -add_delay -min 0.0 $flash_data

# Command and address bytes on both flash_sck edges
set flash_clock [list -clock flash_sck]
set_output_delay {*}$flash_clock -max 4.0 $flash_data
set_output_delay {*}$flash_clock -min 0.0 $flash_data
set_output_delay {*}$flash_clock -clock_fall -add_delay -max 4.0 $flash_data
set_output_delay {*}$flash_clock -clock_fall -add_delay -min 0.0 $flash_data

# Chip select, sampled on the rising edge
set select [get_ports flash_cs_n]
set_output_delay {*}$flash_clock -max 4.0 $select
set_output_delay {*}$flash_clock -min 0.0 $select

# Host port, at the south, north and east pads
# Budgets count from each clock's edge at its pad, as the specification's port limits do; from the
# registers' mean clock arrival they left the inputs 1.4 ns of hold unchecked once the tree was built

# Requests, captured on host_clk
set host_clock [list -clock host_clk]
set requests [get_ports {host_req host_addr[*]}]
set_input_delay {*}$host_clock -max 4.5 $requests
set_input_delay {*}$host_clock -min 0.0 $requests

# Responses, sampled by the host on host_rclk
set read_clock [list -clock host_rclk]
set responses [get_ports {host_ready host_rvalid host_rerr host_rdata[*]}]
set_output_delay {*}$read_clock -max 4.0 $responses
set_output_delay {*}$read_clock -min 0.0 $responses

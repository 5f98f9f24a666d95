# Clocks of the functional and BIST modes

# The speed grade sets the core clock's period: 8.51 ns (117.5 MHz rounded down to the specification's
# 8.51 ns) or 7.5 ns (133 MHz). Make and sign-off both give it, so a missing value stops here.
if {![info exists ::env(CORE_PERIOD)]} {
  error "constraints: CORE_PERIOD is not set (8.51 or 7.5)"
}
set core_period $::env(CORE_PERIOD)

# Pad clocks, mutually asynchronous
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name host_clk -period 10.0 [get_ports host_clk]
create_clock -name flash_dqs -period 20.0 [get_ports flash_dqs]

# Forwarded clocks
create_generated_clock -name host_rclk -source [get_ports host_clk] -divide_by 1 [get_ports host_rclk]

# flash_sck is divided on the buffer after its toggle register, since the tree builder stops on a clock
# created on a register's own output, and then forwarded to its port like host_rclk. Its register toggles
# on host_clk's falling edge, so that the flash pins, launched on the rising edge, change half an SCK
# phase after each SCK edge
create_generated_clock -name flash_sck_divided -source [get_ports host_clk] -edges {2 4 6} [get_pins u_core.u_flash_seq.u_sck_buffer.u_cell/X]
create_generated_clock -name flash_sck -source [get_pins u_core.u_flash_seq.u_sck_buffer.u_cell/X] -divide_by 1 [get_ports flash_sck]

# Setup uncertainty at 3% of each period. The core clock keeps the 0.256 ns of 8.51 ns in both grades
# (3.4% of 7.5 ns).
set_clock_uncertainty -setup 0.256 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks {host_clk host_rclk}]
set_clock_uncertainty -setup 0.60 [get_clocks {flash_dqs flash_sck_divided flash_sck}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Crossings between core_clk, host_clk and flash_dqs, and the asynchronous resets
#
# Every crossing gets a bounded maximum delay without clock latency, and no hold check. The bound lies within the
# fastest period, which is core_clk's, so a Gray pointer's bits reach their synchronizer within one cycle of each
# other, and a FIFO word settles at least two reading cycles before the synchronized pointer lets it be read.
# It is half a nanosecond inside core_period (clocks.sdc) on a 0.1 ns grid: 8.0 ns at 8.51 ns and 7.0 ns at 7.5 ns.
set crossing_bound [expr {floor(($core_period - 0.5) * 10.0) / 10.0}]

# Raw resets assert asynchronously at their reset synchronizers; the bound keeps each pad within a core cycle of them
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n}]
# The synchronizers retime the release, so the raw resets have no hold requirement
set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]

# Synchronizer first stages: Gray pointers of the four FIFOs, the reset handshake, core_ready and flash_idle
set synchronizer_inputs [get_pins {
    u_core.u_clk_rst.u_host_active_sync.stage1*/D
    u_core.u_clk_rst.u_host_active_echo.stage1*/D
    u_core.u_clk_rst.u_core_active_sync.stage1*/D
    u_core.u_clk_rst.u_core_active_echo.stage1*/D
    u_core.u_host_if.u_request_fifo.u_write_gray_sync.stage1*/D
    u_core.u_host_if.u_request_fifo.u_read_gray_sync.stage1*/D
    u_core.u_host_if.u_response_fifo.u_write_gray_sync.stage1*/D
    u_core.u_host_if.u_response_fifo.u_read_gray_sync.stage1*/D
    u_core.u_host_if.u_core_ready_sync.stage1*/D
    u_core.u_flash_seq.u_command_fifo.u_write_gray_sync.stage1*/D
    u_core.u_flash_seq.u_command_fifo.u_read_gray_sync.stage1*/D
    u_core.u_flash_seq.u_idle_sync.stage1*/D
    u_core.u_flash_capture.u_write_gray_sync.stage1*/D
}]
# Each first stage samples a register of the other clock; the bound keeps a pointer's bits within a cycle of each other
set_max_delay $crossing_bound -ignore_clock_latency -to $synchronizer_inputs
# The first stage may resolve either way, so there is no hold requirement across the crossing
set_false_path -hold -to $synchronizer_inputs

# FIFO words, read through the reading side's address mux once the synchronized write pointer has passed them.
# The bounds name the reading clock, so that a word register's path back to itself, which holds it between
# writes, keeps its ordinary checks.
set core_read_words [get_cells {u_core.u_host_if.u_request_fifo.memory* u_core.u_flash_capture.memory*}]
set host_read_words [get_cells {u_core.u_host_if.u_response_fifo.memory* u_core.u_flash_seq.u_command_fifo.memory*}]
# A word is written at least two reading cycles before it is read, so it needs only a bound within one cycle
set_max_delay $crossing_bound -ignore_clock_latency -from $core_read_words -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from $host_read_words -to [get_clocks host_clk]
# The word is held until the reading side's pointer returns, so there is no hold requirement across
set_false_path -hold -from $core_read_words -to [get_clocks core_clk]
set_false_path -hold -from $host_read_words -to [get_clocks host_clk]

# Strobe capture resets, from host-clock registers into the strobe domain
set capture_resets [get_cells {u_core.u_flash_seq.capture_reset_n* u_core.u_flash_seq.capture_clear_n*}]
# Both are released only while flash_cs_n is high and the strobe is still, so they need only a bound
set_max_delay $crossing_bound -ignore_clock_latency -from $capture_resets -to [get_clocks flash_dqs]
# They never change near a strobe edge, so there is no removal requirement
set_false_path -hold -from $capture_resets -to [get_clocks flash_dqs]

create_clock -name core_clk -period 8.51 [get_ports core_clk]
set_false_path -to [get_pins no_such_cell/D]

source constraints/func.sdc
create_clock -name core_clk -period 9.0 [get_ports core_clk]

# Board at the pads

set_units -time ns -capacitance pF

# 1 ns board transition on every input
set_input_transition 1.0 [all_inputs]

# Board load: 10 pF on every output
set_load 10.0 [all_outputs]

# The bidirectional pads are characterized to 10 pF with their own 0.27 pF pin, so the flash
# data lines take 9.5 pF from the board
set_load 9.5 [get_ports {flash_dq[*]}]

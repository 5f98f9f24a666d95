# Board at the pads

set_units -time ns -capacitance pF

# 1 ns board transition on every input
set_input_transition 1.0 [all_inputs]

# 10 pF board load on every output
set_load 10.0 [all_outputs]

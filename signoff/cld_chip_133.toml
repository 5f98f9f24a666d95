# Chafer-CLD chip, flat, 133 MHz grade: the core clock at 7.5 ns in func and bist, all else as cld_chip.toml

include = ["signoff/cld_chip.limits.toml", "signoff/cld_chip.common.toml"]
design = "design_133.json"

[files]
synth = "build/flow_133/synth/cld_chip.v"
def = "build/flow_133/results/ihp-sg13g2/cld_chip/base/6_final.def"
gds = "build/flow_133/results/ihp-sg13g2/cld_chip/base/6_final.gds"

# Modes, with the grade's core clock period for the constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "7.5" }

# The grade's core clock
[[goal]]
figure = "period_ns"
max = 7.5

# Peak core power: the March test on all nine SRAMs at once. The miss storm is judged in
# cld_chip_133_storm.toml, since its whole-chip power is higher but most of it is the output pads on IOVDD.
[power]
mode = "bist"
workload = "test=bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"

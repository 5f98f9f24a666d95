# Chafer-CLD chip, flat, 117.5 MHz grade: the miss storm's power and static drop (--only power,ir), beside cld_chip.toml

include = ["signoff/cld_chip.limits.toml", "signoff/cld_chip.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/cld_chip.v"
def = "build/flow/results/ihp-sg13g2/cld_chip/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/cld_chip/base/6_final.gds"

# Modes, with the grade's core clock period for the constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8.51" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CORE_PERIOD = "8.51" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "8.51" }

# The miss storm of the workload run
[power]
mode = "func"
workload = "test=workload"
from_ns = "storm_start_ns"
to_ns = "storm_end_ns"

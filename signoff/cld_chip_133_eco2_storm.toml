# Chafer-CLD chip, 133 MHz grade, ECO 2: the dictionary reload after the BIST kept under resets, the miss storm's
# power and static drop (--only power,ir)

include = ["signoff/cld_chip.limits.toml", "signoff/cld_chip.common.toml"]
design = "build/eco2_133/design.json"

[files]
synth = "build/eco2_133/resynthesis/cld_chip.v"
def = "build/eco2_133/results/ihp-sg13g2/cld_chip/eco2/6_final.def"
gds = "build/eco2_133/results/ihp-sg13g2/cld_chip/eco2/6_final.gds"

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

# The miss storm of the workload run
[power]
mode = "func"
workload = "test=workload"
from_ns = "storm_start_ns"
to_ns = "storm_end_ns"

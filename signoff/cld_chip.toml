# Chafer-CLD chip, flat, 117.5 MHz grade: the implementation's side of sign-off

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

# Peak core power: the March test on all nine SRAMs at once. The miss storm is judged in
# cld_chip_storm.toml, since its whole-chip power is higher but most of it is the output pads on IOVDD.
[power]
mode = "bist"
workload = "test=bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"

# Chafer-CLD chip, 117.5 MHz grade, ECO 2: the dictionary reload after the BIST kept under resets, made on
# ECO 1's layout with spare cells and metal alone

include = ["signoff/cld_chip.limits.toml", "signoff/cld_chip.common.toml"]
design = "build/eco2/design.json"

[files]
synth = "build/eco2/resynthesis/cld_chip.v"
def = "build/eco2/results/ihp-sg13g2/cld_chip/eco2/6_final.def"
gds = "build/eco2/results/ihp-sg13g2/cld_chip/eco2/6_final.gds"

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

[power]
mode = "bist"
workload = "test=bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"

# The ECO's start is ECO 1's layout. Only Metal1 to Metal4 and their vias may change: the
# patch's nets are routed on Metal2 to Metal4 (with Metal1 for pin access), so Metal5 and the top metals,
# with their vias and fill, stay as they are.
[frozen]
start = "build/eco1/results/ihp-sg13g2/cld_chip/eco1/6_final.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# A metal-only change on the spares, within the plan's count of rerouted nets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

# The bench's dictionary-reload runs must catch ECO 2's sources without the RTL mend
[[fault]]
patch = "tests/cases/eco2_unmended.patch"
build = "rm -f build/eco2/design.json && make eco-sources FLOW_VARIANT=eco2"
fails = "bench"

# Chafer-CLD chip, flat: the miss storm's power and static drop (--only power,ir), beside cld_chip.toml

include = "signoff/cld_chip.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/cld_chip.v"
def = "build/flow/results/ihp-sg13g2/cld_chip/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/cld_chip/base/6_final.gds"

[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# flash_sck is divided on the buffer after its toggle register and forwarded from there to its pad
[[timing.clock]]
name = ["flash_sck_divided"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The activity run holds the scan inputs that only the netlist has
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["host_addr[0]", "host_addr[1]", "host_addr[2]", "host_addr[3]", "host_addr[4]", "host_addr[5]", "host_addr[6]", "host_addr[7]"]
stage = "layout"
reason = "The layout swaps every flop for its scan twin and stitches eight chains from host_addr[7:0]; the RTL ties scan_out low, so host_rdata[7:0] differ only while test_mode is high."

# The miss storm of the workload run
[power]
mode = "func"
workload = "test=workload"
from_ns = "storm_start_ns"
to_ns = "storm_end_ns"

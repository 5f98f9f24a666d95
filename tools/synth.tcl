# Synthesis of cld_chip: gatesyn script, called from tools/tools.mk
# Inputs come from the environment: SYNTH_TOP, SYNTH_OUT, SYNTH_SOURCES, SYNTH_SDC, SYNTH_LIBS, SYNTH_LEFS

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Slow corner first, since the first library sets the units; macros and pads last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Pads are placed by the netlist alone, never used as buffers
set_dont_use [concat sg13g2_IOPad* $::env(SYNTH_DONT_USE)]

# Registers keep their names and polarity, so that equivalence pairs them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Every pad stays, also those whose input only the layout reads (scan_en)
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_IOPad*}]

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/$top.v

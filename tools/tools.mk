# Tool bindings for the top-level Makefile: synthesis, the router and equivalence

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Place and route runs the stock flow's scripts
LAYOUT_EXE := /usr/local/bin/laypnr
LAYOUT_HOOKS := PRE_FINAL_REPORT_TCL=$(abspath $(TOOLS_DIR)extract_faults.tcl)

# Synthesis: $(call synthesize,top,out folder,sources,sdc)
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SOURCES="$(3)" SYNTH_SDC=$(4) \
  SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(THREADS) \
  SYNTH_LIBS="$(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS) $(PAD_SLOW_LIB)" \
  SYNTH_LEFS="$(KIT_LEFS) $(SRAM_LEFS) $(PAD_LEFS)" SYNTH_DONT_USE="$(KIT_DONT_USE)" \
  gatesyn --run-record $(2)/run.json $(TOOLS_DIR)synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -40 $(2)/synth.log; false; }; \
  awk '$$3 ~ /^sg13g2_|^RM_/ {all += $$1} $$3 ~ /^sg13g2_buf_|^sg13g2_IOPad|^RM_/ {other += $$1} \
    END {printf "cells %d, without buffers, pads and macros %d\n", all, all - other}' $(2)/cells.rpt \
  | tee $(2)/cell_count.txt

# Equivalence of a netlist with the RTL: $(call equivalence,top,out folder,sources,netlist)
equivalence = $(TOOLS_DIR)eqcheck.sh $(1) $(2) $(4) "$(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" "$(3)" $(THREADS) \
  $(dir $(NETLIST))stages

# An ECO patch mapped onto the cell types listed in a file, buffers aside, under constraints:
# $(call map_patch,patch,netlist,cell list,sdc)
LIBRARY_CELLS = $(shell sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p' $(CELL_SLOW_LIB))
map_patch = dont_use=""; for cell in $(LIBRARY_CELLS); do \
    test $$cell = sg13g2_buf_1 || grep -qx $$cell $(3) || dont_use="$$dont_use --dont-use $$cell"; \
  done; \
  gatesyn --top eco_patch --lib $(CELL_SLOW_LIB) --same-polarity --sdc $(4) $$dont_use -o $(2) $(1) > $(2:.v=.log) 2>&1 \
  || { tail -20 $(2:.v=.log); false; }

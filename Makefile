# cld_chip: synthesis through placement on OpenROAD-flow-scripts
#
# Each stage keeps a sum of its inputs' content in build/flow/stamps and runs again only when
# that sum changes, so a touched but unchanged file costs nothing and a changed script
# restarts the flow from its own stage. Checks run every time.

include tools/tools.mk
include flow/kit.mk

THREADS := 8

# Speed grades: GRADE empty builds the 117.5 MHz chip (cld_chip), GRADE=133 the 133 MHz one (cld_chip_133).
# Each has its own build folder and sign-off configuration, so both can be built at once (see signoff below).
GRADE ?=
ifeq ($(GRADE),)
CORE_PERIOD := 8.51
else ifeq ($(GRADE),133)
CORE_PERIOD := 7.5
else
$(error GRADE is empty or 133, not $(GRADE))
endif
export CORE_PERIOD
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
# Revisions: FLOW_VARIANT base builds the base layout, eco1 makes ECO 1 on the base's routed database and
# eco2 makes ECO 2 on ECO 1's (eco.mk). The variant also names the stock flow's result folders.
# ECO_CHAIN lists the ECOs that the revision holds, in order.
FLOW_VARIANT ?= base
ifeq ($(FLOW_VARIANT),base)
REVISION_SUFFIX :=
ECO_CHAIN :=
else ifeq ($(FLOW_VARIANT),eco1)
REVISION_SUFFIX := _eco1
ECO_CHAIN := eco1
else ifeq ($(FLOW_VARIANT),eco2)
REVISION_SUFFIX := _eco2
ECO_CHAIN := eco1 eco2
else
$(error FLOW_VARIANT is base, eco1 or eco2, not $(FLOW_VARIANT))
endif
# The grade's description for the bench, whose first clock is the core clock; the ECO's points into its
# patched sources
GRADE_DESIGN_FILE := design$(GRADE_SUFFIX).json
DESIGN_FILE := $(if $(REVISION_SUFFIX),build/$(FLOW_VARIANT)$(GRADE_SUFFIX)/design.json,$(GRADE_DESIGN_FILE))
# The slow corner's maximum RC: wire capacitance 12% above the platform's values, for the
# flow's repairs and checks alike
RC_CAPACITANCE_SCALE := 1.12
TOP := cld_chip
NAME := $(TOP)$(GRADE_SUFFIX)$(REVISION_SUFFIX)
BUILD ?= build/$(if $(REVISION_SUFFIX),$(FLOW_VARIANT),flow)$(GRADE_SUFFIX)
STAMPS := $(BUILD)/stamps

RTL_SOURCES ?= $(sort $(wildcard rtl/*.v))
FLOW_SDC ?= constraints/func.sdc
SDC_FILES := $(sort $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc))

NETLIST := $(BUILD)/synth/$(TOP).v
RESULTS := $(BUILD)/results/ihp-sg13g2/$(TOP)/$(FLOW_VARIANT)
LOGS := $(abspath $(BUILD))/logs/ihp-sg13g2/$(TOP)/$(FLOW_VARIANT)
BASE_RESULTS := build/flow$(GRADE_SUFFIX)/results/ihp-sg13g2/$(TOP)/base
PLACED := $(BUILD)/place/$(TOP)
ALL_LEFS := $(KIT_LEFS) $(SRAM_LEFS) $(PAD_LEFS)
SLOW_LIBS := $(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS) $(PAD_SLOW_LIB)

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
  NETLIST=$(CURDIR)/$(NETLIST) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYOUT_EXE) SKIP_REPORT_METRICS=1 \
  RC_CAPACITANCE_SCALE=$(RC_CAPACITANCE_SCALE) $(LAYOUT_HOOKS)
LAYOUT := $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit

.DELETE_ON_ERROR:
.PHONY: signoff-ci-grade design-grade check-design-grade signoff-revision
.PHONY: all synth floorplan place place-timing check-pad-inputs cts grt route final fill-timing equivalence early check-floorplan model cases-check signoff-ci ci signoff clean FORCE
all: place-timing

# Stage sums: one line for each input file, one for the settings given
define stage_sum
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) | sed 's| .*/| |'; echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

SYNTH_INPUTS := $(RTL_SOURCES) $(SDC_FILES) tools/synth.tcl tools/tools.mk flow/kit.mk
# Every stage takes its wire and via parasitics from these
RC_SCRIPTS := flow/slow_corner_rc.tcl flow/layer_rc.tcl flow/cut_resistance.tcl
FLOORPLAN_INPUTS := $(NETLIST) $(SDC_FILES) flow/config.mk flow/kit.mk flow/pads.tcl $(RC_SCRIPTS) \
  flow/pad_ring.tcl flow/port_pins.tcl flow/macro_place.tcl flow/power_grid.tcl flow/scan.tcl flow/scan_swap.tcl
PLACE_INPUTS := $(RESULTS)/2_floorplan.odb $(SDC_FILES) flow/config.mk flow/scan.tcl $(RC_SCRIPTS) \
  flow/scan_stitch.tcl flow/place_moves.tcl flow/sram_registers.tcl flow/flash_clock.tcl flow/pad_drivers.tcl flow/flash_registers.tcl flow/write_views.tcl flow/check_place.tcl flow/image.tcl
PLACE_REPAIR_INPUTS := $(PLACED).def $(SDC_FILES) flow/config.mk flow/place_repair.tcl flow/spares.tcl flow/scan.tcl flow/reset_tree.tcl \
  flow/reset_sinks.tcl $(RC_SCRIPTS)

$(eval $(call stage_sum,synth,$(SYNTH_INPUTS),$(RTL_SOURCES) $(FLOW_SDC) CORE_PERIOD=$(CORE_PERIOD)))
$(eval $(call stage_sum,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_SDC) CORE_PERIOD=$(CORE_PERIOD)))
$(eval $(call stage_sum,place,$(PLACE_INPUTS),$(FLOW_SDC) CORE_PERIOD=$(CORE_PERIOD)))
$(eval $(call stage_sum,place_repair,$(PLACE_REPAIR_INPUTS),$(FLOW_SDC) CORE_PERIOD=$(CORE_PERIOD)))

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sum
	@test -n "$(RTL_SOURCES)" || { echo "synthesis: no RTL sources"; false; }
	@test -f $(FLOW_SDC) || { echo "synthesis: no constraints $(FLOW_SDC)"; false; }
	@mkdir -p $(@D)
	@echo "synthesis: $(words $(RTL_SOURCES)) files, $(FLOW_SDC)"
	@$(call synthesize,$(TOP),$(@D),$(abspath $(RTL_SOURCES)),$(abspath $(FLOW_SDC)))

# Floorplan: outline, pad ring, macros, power grid and scan flops, one database a step
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(ORFS) do-yosys do-1_synth do-floorplan

# Placement through global placement, the scan chains stitched after a first pass; then the
# placed DEF and netlist, the placement checks and a picture
place: $(PLACED).def
$(PLACED).def: $(STAMPS)/place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@mkdir -p $(@D)
	@rm -f $(PLACED).*.rpt
	PLACED=$(PLACED) RESULTS=$(RESULTS) $(LAYOUT) -log $(@D)/views.log flow/write_views.tcl > /dev/null
	PLACED=$(PLACED) RESULTS=$(RESULTS) SDC=$(FLOW_SDC) PLATFORM_DIR=$(KIT_DIR) LIBS="$(SLOW_LIBS)" \
	  $(LAYOUT) -log $(@D)/check_place.log flow/check_place.tcl > /dev/null \
	  || { grep -A3 "FAIL\|Error" $(@D)/check_place.log; false; }
	PLACED=$(PLACED) LEFS="$(ALL_LEFS)" $(OPENROAD) flow/image.tcl > $(@D)/image.log 2>&1

# Buffering and sizing for slew, load and fanout, then detailed placement; then every mode's
# timing at the slow corner on placement estimates, which fails where a mode's WNS is below
# WNS_LIMIT (5% of the core clock's period)
MODES := func bist shift
WNS_LIMIT := $(shell awk 'BEGIN { printf "%.3f", -0.05 * $(CORE_PERIOD) }')
# The core reset's recovery and removal must meet in every mode and at every stage
RESET_SLACK_LIMIT := 0.0
PLACE_TIMING := $(BUILD)/timing/place

$(RESULTS)/3_5_place_dp.odb: $(STAMPS)/place_repair.sum
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@DATABASE=$@ PLACES_OUT=$(SPARE_PLACES) $(LAYOUT) -log $(BUILD)/place/spares.log scripts/check_spares.tcl > /dev/null \
	  || { grep FAIL $(BUILD)/place/spares.log; false; }

# Spares against the plan, on any database; on the final one also against their places after placement
SPARE_PLACES := $(RESULTS)/3_5_spares.places
SPARE_DATABASE ?= $(RESULTS)/3_5_place_dp.odb
SPARE_PLACES_REFERENCE ?=
.PHONY: check-spares
check-spares:
	@mkdir -p $(BUILD)/checks
	@DATABASE=$(SPARE_DATABASE) PLACES_REFERENCE=$(SPARE_PLACES_REFERENCE) $(LAYOUT) -log $(BUILD)/checks/spares.log \
	  scripts/check_spares.tcl > /dev/null; status=$$?; grep -h "^pass\|^FAIL\|check_spares" $(BUILD)/checks/spares.log; test $$status = 0

# Each mode's timing at the slow corner: $(call time_modes,database,report folder,tree built,spef).
# At another corner, or against other limits: [,libraries,setup limit,hold limit,corner name]
time_modes = mkdir -p $(2); failed=""; for mode in $(MODES); do \
	  DATABASE=$(1) SDC=$(dir $(FLOW_SDC))$$mode.sdc MODE=$$mode OUT=$(2)/$$mode CLOCK_TREE_BUILT=$(3) SPEF=$(4) \
	  WNS_LIMIT=$(or $(6),$(WNS_LIMIT)) HOLD_LIMIT=$(7) CORNER=$(or $(8),slow) \
	  RESET_SLACK_LIMIT=$(RESET_SLACK_LIMIT) RC_CAPACITANCE_SCALE=$(RC_CAPACITANCE_SCALE) \
	  PLATFORM_DIR=$(KIT_DIR) LIBS="$(or $(5),$(SLOW_LIBS))" $(LAYOUT) -log $(2)/$$mode.log flow/report_timing.tcl > /dev/null \
	  || failed="$$failed $$mode"; \
	  grep -h "FLW-006[01348]\]" $(2)/$$mode.log || tail -3 $(2)/$$mode.log; \
	done; \
	test -z "$$failed" || { echo "timing fails in:$$failed (reports in $(2))"; false; }

# Transition at the output pads' core-side inputs: $(call pad_inputs,database,report,spef)
# 0.25 ns keeps the slow corner's pad delay into the board load within 0.09 ns of a sharp input's
PAD_INPUT_TRANSITION_LIMIT := 0.25
pad_inputs = DATABASE=$(1) OUT=$(2) SPEF=$(3) SDC=$(FLOW_SDC) PAD_INPUT_TRANSITION_LIMIT=$(PAD_INPUT_TRANSITION_LIMIT) \
	  RC_CAPACITANCE_SCALE=$(RC_CAPACITANCE_SCALE) PLATFORM_DIR=$(KIT_DIR) LIBS="$(SLOW_LIBS)" \
	  $(LAYOUT) -log $(2:.rpt=.log) scripts/check_pad_inputs.tcl > /dev/null; \
	  status=$$?; grep -h "FLW-012[0-2]\]" $(2:.rpt=.log) || tail -3 $(2:.rpt=.log); test $$status = 0

# The same check on any database; its bad input for check-cases is a limit that no buffer meets
CHECK_PAD_DATABASE ?= $(RESULTS)/6_final.odb
CHECK_PAD_SPEF ?= $(RESULTS)/6_final.max.spef
check-pad-inputs:
	@mkdir -p $(BUILD)/timing/check
	@test -s $(CHECK_PAD_DATABASE) || { echo "FAIL  no database $(CHECK_PAD_DATABASE)"; false; }
	@$(call pad_inputs,$(CHECK_PAD_DATABASE),$(BUILD)/timing/check/pad_inputs.rpt,$(CHECK_PAD_SPEF))

place-timing: $(RESULTS)/3_5_place_dp.odb
	@$(call time_modes,$<,$(PLACE_TIMING),0,)
	@$(call pad_inputs,$<,$(PLACE_TIMING)/pad_inputs.rpt,)

# Clock trees: our core clock trunk and balance, the tree builder below it, repair behind it;
# then the core clock's insertion and skew, and each mode's timing on propagated clocks
CLOCK_INSERTION_LIMIT := 3.5
CLOCK_SKEW_LIMIT := 0.6
CTS_INPUTS := $(RESULTS)/3_5_place_dp.odb $(SDC_FILES) flow/config.mk flow/clock_trunk.tcl \
  flow/clock_sinks.tcl flow/clock_delay.tcl flow/clock_balance.tcl flow/clock_ports.tcl flow/cts_repair.tcl \
  flow/clock_fanout.tcl $(RC_SCRIPTS)
$(eval $(call stage_sum,cts,$(CTS_INPUTS),$(FLOW_SDC) CORE_PERIOD=$(CORE_PERIOD)))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(ORFS) do-4_1_cts do-4_cts

# The core clock's insertion and skew: $(call clock_check,database,report folder,spef)
clock_check = mkdir -p $(2); DATABASE=$(1) SDC=$(FLOW_SDC) CLOCK=core_clk OUT=$(2)/core_clk SPEF=$(3) \
	  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  RC_CAPACITANCE_SCALE=$(RC_CAPACITANCE_SCALE) PLATFORM_DIR=$(KIT_DIR) LIBS="$(SLOW_LIBS)" \
	  $(LAYOUT) -log $(2)/core_clk.log flow/clock_report.tcl > /dev/null; \
	  status=$$?; grep -h "FLW-010[123]\]" $(2)/core_clk.log || tail -3 $(2)/core_clk.log

cts: $(RESULTS)/4_cts.odb
	@$(call clock_check,$<,$(BUILD)/timing/cts,); \
	  $(call time_modes,$<,$(BUILD)/timing/cts,1,) && test $$status = 0

# Global routing on Metal2 to Metal5 with antenna repair and the repairs in every mode; it
# fails on any overflow
GRT_INPUTS := $(RESULTS)/4_cts.odb $(SDC_FILES) flow/config.mk flow/global_route_setup.tcl \
  flow/global_route_layers.tcl flow/clock_route_balance.tcl flow/clock_sinks.tcl flow/clock_delay.tcl $(RC_SCRIPTS)
$(eval $(call stage_sum,grt,$(GRT_INPUTS),$(FLOW_SDC) CORE_PERIOD=$(CORE_PERIOD)))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sum
	$(ORFS) do-5_1_grt

# The last congestion figure must leave every gcell edge within its real tracks
GRT_LOG := $(BUILD)/logs/ihp-sg13g2/$(TOP)/base/5_1_grt.log
grt: $(RESULTS)/5_1_grt.odb
	@! grep -h "GRT-0115\|GRT-0116" $(GRT_LOG)
	@last=$$(grep -h "GRT-9010\|GRT-9038" $(GRT_LOG) | tail -1); echo "$${last:-no overflow}"; \
	  test -z "$$last" || echo "$$last" | grep -q "all have free tracks"

# Detailed routing, antenna repair, fill cells
$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell

# ECO on the routed database: extraction, then repair of limits, setup and hold in every mode at the slow and
# fast corners, new and resized cells placed, their nets routed again, antenna repair and fill
FAST_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS) \
  $(KIT_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
ECO := $(BUILD)/eco
# Sign-off's slack came out 0.04 ns below our own after routing (run flow-07)
ECO_SETUP_MARGIN := 0.05
ECO_INPUTS := $(RESULTS)/5_3_fillcell.odb $(SDC_FILES) flow/config.mk flow/eco.tcl \
  flow/global_route_layers.tcl $(RC_SCRIPTS)
$(eval $(call stage_sum,eco,$(ECO_INPUTS),$(FLOW_SDC) CORE_PERIOD=$(CORE_PERIOD)))

# One round: $(call eco_round,input database,output database,name)
eco_round = mkdir -p $(ECO); \
	DATABASE=$(1) OUTPUT=$(2) OUT=$(ECO)/$(3) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  MODE_SDCS="$(foreach mode,$(MODES),$(dir $(FLOW_SDC))$(mode).sdc)" DONT_USE="$(KIT_DONT_USE)" \
	  EXTRACTION_HOOK=$(patsubst PRE_FINAL_REPORT_TCL=%,%,$(LAYOUT_HOOKS)) RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
	  RC_CAPACITANCE_SCALE=$(RC_CAPACITANCE_SCALE) PLATFORM_DIR=$(KIT_DIR) ANTENNA_ROUNDS=3 \
	  $(shell sed -n 's/^export \(HOLD_SLACK_MARGIN\|MIN_ROUTING_LAYER\|MAX_ROUTING_LAYER\|FILL_CELLS\) = \(.*\)/\1="\2"/p' flow/config.mk) \
	  SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) \
	  $(LAYOUT) -log $(ECO)/$(3).log flow/eco.tcl > /dev/null || { tail -20 $(ECO)/$(3).log; false; } && \
	grep -h "FLW-011[0-3]\]" $(ECO)/$(3).log

# Hold buffers of the first round take setup slack that only the next extraction shows, so a second
# round follows on the first one's wires
$(RESULTS)/5_4_eco.odb: $(STAMPS)/eco.sum
	@$(call eco_round,$(RESULTS)/5_3_fillcell.odb,$@,eco)

$(RESULTS)/5_5_eco.odb: $(RESULTS)/5_4_eco.odb
	@$(call eco_round,$<,$@,eco2)

$(RESULTS)/5_route.odb: $(RESULTS)/5_5_eco.odb
	cp $< $@
	$(ORFS) do-5_route.sdc

route: grt $(RESULTS)/5_route.odb

# Final database, extracted parasitics and the merged GDS with the kit's seal ring around the
# die, the kit's metal fill and our own fill; then the core clock and every mode's timing on the
# extracted wires. The kit's Activ and poly fill takes far longer on this die, so our fill draws
# those in tiles, and metal where the routed core stays under the density rules.
PYTHON_EXE ?= python3
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
DIE_SIZE := $(word 3,$(shell sed -n 's/^export DIE_AREA = //p' flow/config.mk))
SEAL_RING := $(BUILD)/seal/sealring.gds

$(SEAL_RING): flow/config.mk
	@mkdir -p $(@D)
	cd $(@D) && $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
	  -rd output=$(abspath $@) > sealring.log 2>&1

# Fill keeps back from the nets of every setup path with less than FILL_KEEPOUT_SLACK at the slow corner
# in any mode (flow/fill.py gives the distances). Grounded fill took up to 0.43 ns from such paths
# (run flow-19), so they are found on the unfilled extraction with that much and more to spare.
FILL_KEEPOUT_SLACK := 0.6
FILL_KEEPOUT_PATHS := 4
# Clock nets are left to the fill: kept back from them too, the fill could not bring every 800 um window
# of Metal2 to 25% at 8.51 ns (24.6%), and with them filled hold at the fast corner moved by 0.011 ns
FILL_KEEPOUT_CLOCKS := 0
FILL_KEEPOUT := $(RESULTS)/6_fill_keepout
critical_nets = for mode in $(MODES); do \
	  DATABASE=$(RESULTS)/6_final.odb SDC=$(dir $(FLOW_SDC))$$mode.sdc MODE=$$mode SPEF=$(RESULTS)/6_final.max.spef \
	  CRITICAL_SLACK=$(FILL_KEEPOUT_SLACK) PATHS_PER_ENDPOINT=$(FILL_KEEPOUT_PATHS) CLOCK_NETS=$(FILL_KEEPOUT_CLOCKS) OUT=$(FILL_KEEPOUT).$$mode.txt \
	  RC_CAPACITANCE_SCALE=$(RC_CAPACITANCE_SCALE) PLATFORM_DIR=$(KIT_DIR) LIBS="$(SLOW_LIBS)" \
	  $(LAYOUT) -log $(FILL_KEEPOUT).$$mode.log flow/critical_nets.tcl > /dev/null \
	  || { tail -3 $(FILL_KEEPOUT).$$mode.log; exit 1; }; \
	  grep -h "FLW-0175" $(FILL_KEEPOUT).$$mode.log; \
	done; \
	sort -u $(foreach mode,$(MODES),$(FILL_KEEPOUT).$(mode).txt) > $(FILL_KEEPOUT).nets

FINAL_FILL_INPUTS := $(SDC_FILES) flow/fill.py flow/critical_nets.tcl flow/critical_wires.py flow/slow_corner_rc.tcl
$(eval $(call stage_sum,final_fill,$(FINAL_FILL_INPUTS),$(FLOW_SDC) CORE_PERIOD=$(CORE_PERIOD) \
  FILL_KEEPOUT_SLACK=$(FILL_KEEPOUT_SLACK) FILL_KEEPOUT_PATHS=$(FILL_KEEPOUT_PATHS) FILL_KEEPOUT_CLOCKS=$(FILL_KEEPOUT_CLOCKS)))

# The kit's metal fill and the slow corner's SPEF
kit_fill = cd $(RESULTS) && $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=6_final.gds -rd no_activ 6_final.gds \
	  > $(LOGS)/6_metal_fill.log 2>&1 && cd $(CURDIR) && \
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(RC_CAPACITANCE_SCALE) PF/' $(RESULTS)/6_final.spef > $(RESULTS)/6_final.max.spef
# Our own fill, kept back from the wires of the nets in a list: $(call own_fill,nets)
own_fill = $(PYTHON_EXE) flow/critical_wires.py $(RESULTS)/6_final.def $(1) $(FILL_KEEPOUT).wires && \
	FILL_KEEPOUT=$(FILL_KEEPOUT).wires THREADS=$(THREADS) $(PYTHON_EXE) flow/fill.py $(RESULTS)/6_final.gds \
	  $(RESULTS)/6_final.gds > $(LOGS)/6_fill.log 2>&1 \
	  || { tail -4 $(LOGS)/6_fill.log; false; }

ifeq ($(FLOW_VARIANT),base)
$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb $(SEAL_RING) $(STAMPS)/final_fill.sum
	$(ORFS) SEAL_GDS=$(abspath $(SEAL_RING)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(kit_fill)
	@$(critical_nets)
	$(call own_fill,$(FILL_KEEPOUT).nets)
endif

# The final report extracts at nominal RC; the checks take the slow corner's maximum, as sign-off does
final: $(if $(REVISION_SUFFIX),,route) $(RESULTS)/6_final.def
	@sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(RC_CAPACITANCE_SCALE) PF/' $(RESULTS)/6_final.spef > $(RESULTS)/6_final.max.spef
	@$(call clock_check,$(RESULTS)/6_final.odb,$(BUILD)/timing/route,$(RESULTS)/6_final.max.spef); \
	  $(call time_modes,$(RESULTS)/6_final.odb,$(BUILD)/timing/route,1,$(RESULTS)/6_final.max.spef) && test $$status = 0
	@$(call pad_inputs,$(RESULTS)/6_final.odb,$(BUILD)/timing/route/pad_inputs.rpt,$(RESULTS)/6_final.max.spef)

# Timing with the metal fill: the extractor reads no fill objects, so the fill shapes of the final GDS
# join a copy of the database as one grounded net, and every mode is timed with and without them by the
# same extraction. Grounded fill overstates the coupling of floating fill, so the figures are estimates
# on the slow side. They are a bound of the sign-off all the same: with fill, setup must meet at the slow
# corner and hold at the slow and the fast corner, in every mode.
FILL_TIMING := $(BUILD)/timing/fill
FILL_WINDOW := 200 200 2540 2540
FILL_SETUP_LIMIT := 0.000
FILL_HOLD_LIMIT := 0.000
FILL_LIST := $(FILL_TIMING)/fill.txt
# $(call fill_extract,fill list or nothing,output path without suffix)
fill_extract = mkdir -p $(dir $(2)); DATABASE=$(RESULTS)/6_final.odb FILL_SHAPES=$(1) OUTPUT=$(2) PLATFORM_DIR=$(KIT_DIR) \
	  EXTRACTION_HOOK=$(patsubst PRE_FINAL_REPORT_TCL=%,%,$(LAYOUT_HOOKS)) RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
	  RC_CAPACITANCE_SCALE=$(RC_CAPACITANCE_SCALE) RC_MIN_CAPACITANCE_SCALE=$(MIN_RC_SCALE) \
	  $(LAYOUT) -log $(2).log flow/fill_parasitics.tcl > /dev/null \
	  || { tail -5 $(2).log; false; }
# The bound on one filled extraction: $(call fill_bound,name)
fill_bound = $(call time_modes,$(RESULTS)/6_final.odb,$(FILL_TIMING)/$(1),1,$(FILL_TIMING)/$(1).max.spef,,$(FILL_SETUP_LIMIT),$(FILL_HOLD_LIMIT)) \
	  && slow=0 || slow=1; \
	  $(call time_modes,$(RESULTS)/6_final.odb,$(FILL_TIMING)/$(1)_fast,1,$(FILL_TIMING)/$(1).min.spef,$(FAST_LIBS),-1000,$(FILL_HOLD_LIMIT),fast) \
	  && test $$slow = 0

# The fill shapes of the final GDS, checked clear of every wire
$(FILL_LIST): $(RESULTS)/6_final.def flow/fill_shapes.py
	@mkdir -p $(@D)
	THREADS=$(THREADS) $(PYTHON_EXE) flow/fill_shapes.py $(RESULTS)/6_final.gds $@ $(FILL_WINDOW) > $(FILL_TIMING)/fill_shapes.log \
	  || { tail -3 $(FILL_TIMING)/fill_shapes.log; false; }
	@tail -1 $(FILL_TIMING)/fill_shapes.log

fill-timing: final $(FILL_LIST)
	@$(call fill_extract,$(FILL_LIST),$(FILL_TIMING)/filled)
	@$(call fill_extract,,$(FILL_TIMING)/unfilled)
	@awk '/^\*D_NET/ {total[FILENAME] += $$3} END {for (file in total) printf "%s: %.1f pF of net capacitance\n", file, total[file]}' \
	  $(FILL_TIMING)/filled.spef $(FILL_TIMING)/unfilled.spef
	@$(call time_modes,$(RESULTS)/6_final.odb,$(FILL_TIMING)/unfilled,1,$(FILL_TIMING)/unfilled.max.spef); \
	  $(call fill_bound,filled)

# The worst setup paths of one mode with and without fill, stage by stage, and the fill beside their nets,
# from the extractions of make fill-timing: make fill-paths [FILL_PATHS_MODE=func] [FILL_PATHS_ENDPOINTS=pins]
FILL_PATHS_MODE ?= func
FILL_PATHS_COUNT ?= 16
FILL_PATHS_SLACK ?= 0.4
FILL_PATHS_ENDPOINTS ?=
FILL_PATHS := $(FILL_TIMING)/paths/$(FILL_PATHS_MODE)
fill_paths = DATABASE=$(RESULTS)/6_final.odb SDC=$(dir $(FLOW_SDC))$(FILL_PATHS_MODE).sdc MODE=$(FILL_PATHS_MODE) \
	  SPEF=$(FILL_TIMING)/$(1).max.spef PATH_COUNT=$(FILL_PATHS_COUNT) SLACK_MAX=$(FILL_PATHS_SLACK) \
	  ENDPOINTS='$(FILL_PATHS_ENDPOINTS)' THROUGH=$(2) OUT=$(FILL_PATHS)/$(1) RC_CAPACITANCE_SCALE=$(RC_CAPACITANCE_SCALE) \
	  PLATFORM_DIR=$(KIT_DIR) LIBS="$(SLOW_LIBS)" $(LAYOUT) -log $(FILL_PATHS)/$(1).log flow/fill_paths.tcl > /dev/null \
	  || { tail -3 $(FILL_PATHS)/$(1).log; false; }
.PHONY: fill-paths
fill-paths:
	@mkdir -p $(FILL_PATHS)
	@test -s $(FILL_TIMING)/filled.max.spef && test -s $(FILL_TIMING)/unfilled.max.spef
	@$(call fill_paths,filled,)
	@$(call fill_paths,unfilled,$(FILL_PATHS)/filled.through)
	$(PYTHON_EXE) flow/fill_stages.py $(FILL_PATHS)/unfilled.rpt $(FILL_PATHS)/filled.rpt $(FILL_PATHS)/stages.tsv
	awk -F'\t' 'NR > 1 && $$4 == "data" {print $$7}' $(FILL_PATHS)/stages.tsv | sort -u > $(FILL_PATHS)/nets.txt
	$(PYTHON_EXE) flow/net_fill.py $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(FILL_PATHS)/nets.txt 2.0 \
	  $(FILL_PATHS)/fill.tsv > $(FILL_PATHS)/net_fill.log
	@tail -1 $(FILL_PATHS)/net_fill.log

equivalence: place
	@$(call equivalence,$(TOP),$(BUILD)/equivalence,$(abspath $(RTL_SOURCES)),$(PLACED).unscanned.v)

early: place
	signoff run signoff/$(NAME).toml --early $(PLACED).def --out build/signoff_early$(GRADE_SUFFIX)

check-floorplan: place
	PLACED=$(PLACED) LEFS="$(ALL_LEFS)" $(OPENROAD) scripts/check_floorplan.tcl

# Protocol models, outside CI
model:
	model/protocol/run.sh

# Test images: the committed files equal what the reference model makes now
MODEL_CASES := flash.hex host.hex manifest.txt
cases-check:
	rm -rf build/model_ref/cases
	tclsh model/make_cases.tcl build/model_ref/cases
	for file in $(MODEL_CASES); do cmp build/model_ref/cases/$$file tests/cases/$$file || exit 1; done

# Sign-off's source checks: the lock, the design description, the bench, its coverage and its mutants
signoff-ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff_ci -j 8

# The 133 MHz grade's bench, at its own core period
signoff-ci-grade:
	signoff run signoff/$(TOP)_133.toml --only lock,design,bench --out build/signoff_ci_133 -j 8

# The grade's description is design.json with the core clock at 7.5 ns. It is made by this rule
# (design-grade) and committed, and CI compares it with a fresh copy.
GRADE_DESIGN := design_133.json
GRADE_DESIGN_BUILT := build/design/$(GRADE_DESIGN)
$(GRADE_DESIGN_BUILT): design.json scripts/grade_design.tcl FORCE
	tclsh scripts/grade_design.tcl design.json core_clk 7.5 $@
design-grade: $(GRADE_DESIGN_BUILT)
	cp $< $(GRADE_DESIGN)
check-design-grade: $(GRADE_DESIGN_BUILT)
	cmp $< $(GRADE_DESIGN)

ci:
	scripts/ci.sh

# The whole sign-off: every stage to the filled GDS, the sign-off command on it (with the miss storm's power and
# drop from a second configuration), then the own checks
# (core clock insertion and skew and the pad inputs run in final; the two latencies in the unit
# benches), the hand-off views, the timing with fill and the pinout, written under build/. The command
# runs even where an earlier step failed, and the target fails if any part did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run. The committed pinout and the power page's
# tables are renewed from a finished run by name (make pinout, make power-report POWER_RUN=...), and are
# no part of the sign-off.
SIGNOFF_OUT := build/signoff/$(NAME)
SIGNOFF_FLAGS ?=
CHECKS_OUT := build/checks$(GRADE_SUFFIX)$(REVISION_SUFFIX)
# A sign-off command run takes about 19 GB (12 GB in python, 7 GB in its DRC), and two at once ran the machine
# out of memory. Each command run holds this lock, so two make signoff runs of either grade or checkout may
# overlap in their flows and checks but take turns in the command.
SIGNOFF_LOCK ?= /tmp/chafer-cld-signoff.lock
# Every revision of the grade. Each ECO starts from the routed database of the revision before it, so the base's
# layout is made first and ECO 1's next; the revisions then go on side by side, each with its output in its own
# log, and their command runs take turns on the lock. ECO 1's layout is thus made while the base's sign-off runs,
# and ECO 2's while the base's or ECO 1's does.
SIGNOFF_LOGS := build/signoff_logs
REVISIONS := base eco1 eco2
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	run() { \
	  echo "make signoff: $$1 in $(SIGNOFF_LOGS)/$(TOP)$(GRADE_SUFFIX)_$$1.log"; \
	  $(MAKE) --no-print-directory signoff-revision FLOW_VARIANT=$$1 > $(SIGNOFF_LOGS)/$(TOP)$(GRADE_SUFFIX)_$$1.log 2>&1 & \
	  eval pid_$$1=$$!; \
	}; \
	$(MAKE) --no-print-directory final FLOW_VARIANT=base || failed="$$failed base-layout"; \
	run base; \
	$(MAKE) --no-print-directory final FLOW_VARIANT=eco1 > $(SIGNOFF_LOGS)/$(TOP)$(GRADE_SUFFIX)_eco1_layout.log 2>&1 \
	  || failed="$$failed eco1-layout"; \
	run eco1; \
	run eco2; \
	for revision in $(REVISIONS); do \
	  eval wait \$$pid_$$revision || failed="$$failed $$revision"; \
	done; \
	for revision in $(REVISIONS); do \
	  grep -h "^SIGNOFF \|make signoff failed" $(SIGNOFF_LOGS)/$(TOP)$(GRADE_SUFFIX)_$$revision.log; \
	done; \
	test -z "$$failed" || { echo "make signoff failed in:$$failed"; false; }

# One revision
signoff-revision:
	@failed=""; \
	$(MAKE) --no-print-directory final || failed="$$failed final"; \
	flock $(SIGNOFF_LOCK) signoff run signoff/$(NAME).toml --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) \
	  || failed="$$failed signoff"; \
	flock $(SIGNOFF_LOCK) signoff run signoff/$(NAME)_storm.toml --only power,ir --out $(SIGNOFF_OUT)_storm -j $(THREADS) \
	  || failed="$$failed signoff-storm"; \
	$(MAKE) --no-print-directory netlist-checks CHECKS_OUT=$(CHECKS_OUT) || failed="$$failed netlist-checks"; \
	$(MAKE) --no-print-directory check-power CHECK_SIGNOFF=$(SIGNOFF_OUT) CHECK_SIGNOFF_SECOND=$(SIGNOFF_OUT)_storm \
	  || failed="$$failed check-power"; \
	$(if $(REVISION_SUFFIX),,$(MAKE) --no-print-directory check-spares SPARE_DATABASE=$(RESULTS)/6_final.odb \
	  SPARE_PLACES_REFERENCE=$(SPARE_PLACES) || failed="$$failed check-spares";) \
	$(MAKE) --no-print-directory check-utilization || failed="$$failed check-utilization"; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	$(MAKE) --no-print-directory check-views-cases || failed="$$failed check-views-cases"; \
	$(MAKE) --no-print-directory fill-timing || failed="$$failed fill-timing"; \
	$(MAKE) --no-print-directory pinout PINOUT_OUTPUT=build/pinout$(GRADE_SUFFIX)$(REVISION_SUFFIX)/pinout.rst \
	  PINOUT_LOG=build/pinout$(GRADE_SUFFIX)$(REVISION_SUFFIX)/pinout.log || failed="$$failed pinout"; \
	$(MAKE) --no-print-directory io-supply || failed="$$failed io-supply"; \
	$(MAKE) --no-print-directory check-cases CHECK_SIGNOFF=$(SIGNOFF_OUT) || failed="$$failed check-cases"; \
	OUT_DIR=$(CHECKS_OUT)/unit_core tests/unit/core/run.sh || failed="$$failed latency-lookup"; \
	OUT_DIR=$(CHECKS_OUT)/unit_decode tests/unit/decode/run.sh || failed="$$failed latency-decode"; \
	test -z "$$failed" || { echo "make signoff failed in $(NAME):$$failed"; false; }

clean:
	rm -rf $(BUILD)

# Own netlist checks: scan shift, four-state reset, BIST on gates
include checks.mk
include pinout.mk

# The README's picture, from the final layout
picture:
	test -f $(RESULTS)/6_final.def
	DEF=$(RESULTS)/6_final.def PICTURE=doc/layout.png LEFS="$(ALL_LEFS)" QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(BUILD)/picture.log 2>&1

# Hand-off views
include views.mk

# ECOs on the routed databases
include eco.mk

# Simultaneous switching at the I/O supplies: pad currents, the ring's drop and the package inductance, an
# estimate from the pads' views, the board loads and the final DEF's pad ring
IO_SUPPLY_DEF ?= $(RESULTS)/6_final.def
IO_SUPPLY_OUT ?= build/io_supply$(GRADE_SUFFIX)$(REVISION_SUFFIX)
IO_SUPPLY_FAST_LIB ?= $(KIT_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
.PHONY: io-supply
io-supply:
	@mkdir -p $(IO_SUPPLY_OUT)
	@$(PYTHON_EXE) scripts/io_supply.py --liberty $(PAD_SLOW_LIB) $(KIT_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	  $(IO_SUPPLY_FAST_LIB) --lef $(KIT_DIR)/lef/sg13g2_io.lef --tech-lef $(firstword $(KIT_LEFS)) \
	  --def $(IO_SUPPLY_DEF) --sdc constraints/board.sdc --out $(IO_SUPPLY_OUT) > $(IO_SUPPLY_OUT)/io_supply.log 2>&1 \
	  || { tail -3 $(IO_SUPPLY_OUT)/io_supply.log; false; }
	@echo "io-supply: $(IO_SUPPLY_OUT)/io_supply.txt"

# The worst core-internal paths of one mode at the slow corner, by unit and cause:
# make worst-paths WORST_STAGE=place|route [WORST_MODE=func]
WORST_STAGE ?= route
WORST_MODE ?= func
WORST_COUNT ?= 20
worst_database_place = $(RESULTS)/3_5_place_dp.odb
worst_database_route = $(RESULTS)/6_final.odb
worst_tree_place = 0
worst_tree_route = 1
worst_spef_route = $(RESULTS)/6_final.max.spef
.PHONY: worst-paths
worst-paths:
	@mkdir -p $(BUILD)/timing/worst
	@DATABASE=$(worst_database_$(WORST_STAGE)) SDC=$(dir $(FLOW_SDC))$(WORST_MODE).sdc MODE=$(WORST_MODE) \
	  CLOCK_TREE_BUILT=$(worst_tree_$(WORST_STAGE)) SPEF=$(worst_spef_$(WORST_STAGE)) PATH_CLOCK=core_clk \
	  PATH_COUNT=$(WORST_COUNT) OUT=$(BUILD)/timing/worst/$(WORST_STAGE)_$(WORST_MODE).tsv \
	  RC_CAPACITANCE_SCALE=$(RC_CAPACITANCE_SCALE) PLATFORM_DIR=$(KIT_DIR) LIBS="$(SLOW_LIBS)" \
	  $(LAYOUT) -log $(BUILD)/timing/worst/$(WORST_STAGE)_$(WORST_MODE).log flow/worst_paths.tcl > /dev/null \
	  || { tail -5 $(BUILD)/timing/worst/$(WORST_STAGE)_$(WORST_MODE).log; false; }
	@grep -h "FLW-013[01]" $(BUILD)/timing/worst/$(WORST_STAGE)_$(WORST_MODE).log

# A miss's critical-word latency at both grades, on the RTL and the test image
.PHONY: latency latency-eco
latency:
	OUT_DIR=build/latency tests/latency/run.sh

# The same on an ECO's patched sources (ECO 1's where FLOW_VARIANT is base)
latency-eco: $(ECO_DESIGN)
	SOURCE_DIR=$(ECO_SOURCES) OUT_DIR=build/latency_$(ECO_REVISION) tests/latency/run.sh

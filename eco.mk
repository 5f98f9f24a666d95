# ECOs, each a metal-only change on the routed database of the revision before it:
#   eco1  ten dummy flash_sck cycles on flash reads (eco/*.patch), on the base
#   eco2  the dictionary reload after the BIST kept under resets (eco/eco2/*.patch), on ECO 1
ECO_PATCHES_eco1 := $(sort $(wildcard eco/*.patch))
ECO_PATCHES_eco2 := $(sort $(wildcard eco/eco2/*.patch))
# ECO 2's bench patch adds the resets around the BIST to the core reset's run, since the bench may have no more runs
ECO_RUNS_eco2 := '+test=reset_core' '+test=reset_core +then=bist_resets'
# Registers whose change the patch computation's random vectors cannot see: ECO 2's BIST quiet count now also waits
# for the dictionary load, which differs only when the whole core is idle, and the equivalence proof had found the
# patch without it wrong (run eco2-01)
ECO_CHANGED_eco2 := u_core.quiet_cycles*/D

# The frozen RTL and bench with the revision's patches applied, in each grade's ECO folder. Targets that only
# need the sources (eco-sources, signoff-ci-eco, latency-eco) take ECO 1 when the variant is base.
ECO_REVISION := $(if $(REVISION_SUFFIX),$(FLOW_VARIANT),eco1)
ECO_BUILD := build/$(ECO_REVISION)$(GRADE_SUFFIX)
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(foreach revision,$(or $(ECO_CHAIN),eco1),$(ECO_PATCHES_$(revision)))
ECO_DESIGN := $(ECO_BUILD)/design.json

.PHONY: eco-sources
eco-sources: $(ECO_DESIGN)
$(ECO_DESIGN): $(ECO_PATCHES) $(RTL_SOURCES) $(wildcard tb/*) $(GRADE_DESIGN_FILE) scripts/eco_design.tcl
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patches in eco/"; false; }
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	@cp -r rtl tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch > $(ECO_SOURCES)/$$(echo $$patch | tr / _).log \
	  || { cat $(ECO_SOURCES)/$$(echo $$patch | tr / _).log; echo "eco: $$patch does not apply to the frozen sources"; exit 1; }; \
	  echo "eco: $$patch applied"; \
	done
	@tclsh scripts/eco_design.tcl $(GRADE_DESIGN_FILE) $(ECO_SOURCES) $@ $(foreach revision,$(or $(ECO_CHAIN),eco1),$(ECO_RUNS_$(revision)))

# The patched RTL synthesised as the base was, for the patch's cones and for equivalence
ECO_NETLIST := $(ECO_BUILD)/resynthesis/$(TOP).v
ECO_RTL = $(sort $(wildcard $(ECO_SOURCES)/rtl/*.v))
.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_DESIGN) $(SDC_FILES) tools/synth.tcl tools/tools.mk flow/kit.mk
	@mkdir -p $(@D)
	@echo "synthesis of the patched RTL: $(words $(ECO_RTL)) files, $(FLOW_SDC)"
	@$(call synthesize,$(TOP),$(@D),$(abspath $(ECO_RTL)),$(abspath $(FLOW_SDC)))

ifneq ($(REVISION_SUFFIX),)
# The revision before this one: its routed database, its netlist as synthesised and as routed
ECO_BEFORE := $(or $(lastword $(filter-out $(FLOW_VARIANT),$(ECO_CHAIN))),base)
ECO_BEFORE_BUILD := build/$(if $(filter base,$(ECO_BEFORE)),flow,$(ECO_BEFORE))$(GRADE_SUFFIX)
ECO_BEFORE_RESULTS := $(ECO_BEFORE_BUILD)/results/ihp-sg13g2/$(TOP)/$(ECO_BEFORE)
ECO_BEFORE_NETLIST := $(ECO_BEFORE_BUILD)/$(if $(filter base,$(ECO_BEFORE)),synth,resynthesis)/$(TOP).v

# The spare groups' gates, from the flow's settings
SPARE_GROUP := $(shell sed -e ':a' -e '/\\$$/N; s/\\\n//; ta' flow/config.mk | sed -n 's/^export SPARE_GROUP = //p')
SPARE_GATE_CELLS := $(sort $(filter-out sg13g2_dfrbp% sg13g2_tie%,$(filter sg13g2_%,$(SPARE_GROUP))))
# The change is routed on Metal2 to Metal4, so Metal5 and the top metals stay as they are (the plan). A net with wires
# on those layers is rebuilt from its fan-in rather than taken as a patch input, since its wires would be routed again
# (run eco2-01).
ECO_LAYERS := Metal2-Metal4
ECO_FROZEN_LAYERS := Metal5 TopMetal1 TopMetal2
ECO_PATCH := $(BUILD)/patch
ECO_START := $(ECO_BEFORE_RESULTS)/6_final.odb

# The patch: the patched RTL's changed cones against the previous revision's final netlist, then mapped onto the
# spares' cells
$(ECO_PATCH)/patch.tsv: $(ECO_NETLIST) $(ECO_START) flow/eco_patch.py flow/eco_locations.tcl
	@test -s $(ECO_START) -a -s $(ECO_BEFORE_NETLIST) || \
	  { echo "eco: no database $(ECO_START) or netlist $(ECO_BEFORE_NETLIST); make $(ECO_BEFORE) first"; false; }
	@mkdir -p $(@D)
	DATABASE=$(ECO_START) OUTPUT=$(@D)/locations.tsv FREE_OUTPUT=$(@D)/free_spares.txt \
	  FROZEN_OUTPUT=$(@D)/frozen_nets.txt FROZEN_LAYERS="$(ECO_FROZEN_LAYERS)" $(LAYOUT) -log $(@D)/locations.log \
	  flow/eco_locations.tcl > /dev/null
	$(PYTHON_EXE) flow/eco_patch.py $(addprefix --black-box-liberty ,$(SRAM_SLOW_LIBS) $(PAD_SLOW_LIB)) \
	  $(foreach pattern,$(ECO_CHANGED_$(FLOW_VARIANT)),--changed '$(pattern)') --avoid $(@D)/frozen_nets.txt \
	  $(ECO_BEFORE_NETLIST) $(ECO_NETLIST) $(ECO_BEFORE_RESULTS)/6_final.v $(CELL_SLOW_LIB) $(@D)/locations.tsv $(@D)

# Mapped onto the spares' gates within that budget, and mapped again without each cell that the spares within ECO_RADIUS um of the
# changed pins run out of, until the patch fits them (at most four rounds). Where no round fits, the first round's
# mapping stands and each gate takes the nearest free spare of its cell, however far (run eco1-01).
ECO_RADIUS := 400
ECO_ROUNDS := 1 2 3 4
# The patch's budget: its inputs' arrival and its outputs' required times in the previous revision's routed timing
# (func, slow)
$(ECO_PATCH)/budget.sdc: $(ECO_PATCH)/patch.tsv flow/eco_budget.tcl
	@DATABASE=$(ECO_START) SDC=$(dir $(FLOW_SDC))func.sdc SPEF=$(ECO_BEFORE_RESULTS)/6_final.max.spef PATCH_PORTS=$< \
	  OUTPUT=$@ PATCH_PERIOD=20 RC_CAPACITANCE_SCALE=$(RC_CAPACITANCE_SCALE) PLATFORM_DIR=$(KIT_DIR) LIBS="$(SLOW_LIBS)" \
	  $(LAYOUT) -log $(@D)/budget.log flow/eco_budget.tcl > /dev/null || { tail -5 $(@D)/budget.log; false; }
	@grep -h "FLW-0244" $(@D)/budget.log

$(ECO_PATCH)/mapped.v: $(ECO_PATCH)/patch.tsv $(ECO_PATCH)/budget.sdc flow/eco_fit.py
	@test -n "$(SPARE_GATE_CELLS)" || { echo "eco: no spare gates in flow/config.mk"; false; }
	@printf '%s\n' $(SPARE_GATE_CELLS) > $(ECO_PATCH)/cells.txt
	@fits=0; for round in $(ECO_ROUNDS); do \
	  $(call map_patch,$(ECO_PATCH)/patch.v,$(ECO_PATCH)/round$$round.v,$(ECO_PATCH)/cells.txt,$(ECO_PATCH)/budget.sdc) || exit 1; \
	  over=$$($(PYTHON_EXE) flow/eco_fit.py $(ECO_PATCH)/locations.tsv $(ECO_PATCH)/free_spares.txt $(ECO_PATCH)/patch.tsv $(ECO_PATCH)/round$$round.v \
	    $(ECO_RADIUS) "$(SPARE_GROUP)"); status=$$?; \
	  if test $$status = 0; then fits=1; cp $(ECO_PATCH)/round$$round.v $@; break; fi; \
	  test $$status = 3 || exit 1; \
	  echo "eco: round $$round needs more $$over than the spares near the change"; \
	  for cell in $$over; do sed -i "/^$$cell$$/d" $(ECO_PATCH)/cells.txt; done; \
	  grep -q . $(ECO_PATCH)/cells.txt && grep -qx 'sg13g2_inv_1' $(ECO_PATCH)/cells.txt \
	    && grep -qx 'sg13g2_nand2_1\|sg13g2_nor2_1' $(ECO_PATCH)/cells.txt || break; \
	done; \
	test $$fits = 1 || { cp $(ECO_PATCH)/round1.v $@; \
	  echo "eco: WARNING the patch does not fit the spares within $(ECO_RADIUS) um; round 1 stands, on the nearest spares"; }
	@grep -o '^ *sg13g2_[a-z0-9_]*' $@ | sort | uniq -c

# The patch wired into free spares of the previous revision's routed database, and its nets routed. After the first choice, up to
# ECO_PASSES passes trade spares between gates of one cell where that shortens the patch's wires: at 8.51 ns that took
# the command crossing's path from -0.23 to +0.44 ns (run eco1-01).
ECO_PASSES := 4
# Then up to ECO_TIMING_PASSES passes trade spares (within ECO_TRADE_RADIUS um of a gate) where that shortens the
# patch's estimated slowest paths: the model's figures are in eco_connect.tcl
ECO_TIMING := ECO_TIMING_PASSES=4 ECO_TRADE_RADIUS=800 ECO_GATE_DELAY=0.2 ECO_WIRE_DELAY=0.0016 ECO_INPUT_WIRE_DELAY=0.0008 \
  ECO_SLACK_TARGET=1.0
# and ECO_STA_ROUNDS rounds of trades weighted by the func constraints' slack on placement estimates
ECO_STA := ECO_STA_ROUNDS=3 ECO_CRITICAL_WEIGHT=4 ECO_MAX_FANOUT=8 SDC=$(dir $(FLOW_SDC))func.sdc LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(KIT_DIR) \
  RC_CAPACITANCE_SCALE=$(RC_CAPACITANCE_SCALE)
$(RESULTS)/6_1_fill.odb: $(ECO_PATCH)/mapped.v $(ECO_PATCH)/budget.sdc flow/eco_connect.tcl
	@mkdir -p $(@D) $(LOGS)
	DATABASE=$(ECO_START) PATCH_PORTS=$(ECO_PATCH)/patch.tsv MAPPED=$(ECO_PATCH)/mapped.v OUT=$(ECO_PATCH)/eco OUTPUT=$@ \
	  BUDGET=$(ECO_PATCH)/budget.sdc $(ECO_TIMING) $(ECO_STA) \
	  ECO_LAYERS=$(ECO_LAYERS) ECO_PASSES=$(ECO_PASSES) ECO_NET_PREFIX=$(FLOW_VARIANT)_ $(shell sed -n 's/^export \(MIN_ROUTING_LAYER\|MAX_ROUTING_LAYER\) = \(.*\)/\1="\2"/p' flow/config.mk) \
	  $(LAYOUT) -log $(ECO_PATCH)/eco.log flow/eco_connect.tcl > /dev/null || { tail -20 $(ECO_PATCH)/eco.log; false; }
	@grep -hE "FLW-02(4[01589]|52)\]" $(ECO_PATCH)/eco.log
	cp $(ECO_BEFORE_RESULTS)/5_route.sdc $(ECO_BEFORE_RESULTS)/6_1_fill.sdc $(RESULTS)/

# The patch proven before anything else is made of it: the ECO's netlist, with the scan outputs tied low as
# in the RTL, against the patched RTL. Random vectors alone once let a wrong patch through (run eco1-01).
ECO_EQUIVALENCE := $(ECO_PATCH)/equivalence
$(ECO_EQUIVALENCE)/pass: NETLIST := $(ECO_NETLIST)
$(ECO_EQUIVALENCE)/pass: $(RESULTS)/6_1_fill.odb flow/eco_unscanned.tcl $(ECO_DESIGN)
	@mkdir -p $(@D)
	@rm -f $@
	@DATABASE=$< OUTPUT=$(ECO_PATCH)/$(TOP).unscanned.v $(LAYOUT) -log $(ECO_PATCH)/unscanned.log flow/eco_unscanned.tcl \
	  > /dev/null || { tail -3 $(ECO_PATCH)/unscanned.log; false; }
	@echo "eco: equivalence of the patched netlist with the patched RTL"
	@$(call equivalence,$(TOP),$(@D),$(abspath $(ECO_RTL)),$(ECO_PATCH)/$(TOP).unscanned.v)
	@touch $@

# The final database and GDS as the base's. The fill keeps back from the previous revision's keep-out nets (the
# base's and every earlier patch's), from the ECO's own critical nets and from every net of its patch, and the
# frozen layers take the previous revision's fill unchanged.
# The patch's nets are long wires on single-strength spares: on one host_clk path with 0.86 ns to spare unfilled,
# fill beside them took 0.69 ns of the 0.94 ns that the fill cost (run eco1-03).
ECO_FROZEN_FILL := $(ECO_FROZEN_LAYERS)
$(eval $(call stage_sum,eco_fill,$(FINAL_FILL_INPUTS) flow/eco_fill_layers.py eco.mk,$(FLOW_SDC) CORE_PERIOD=$(CORE_PERIOD)))
$(RESULTS)/6_final.def: $(RESULTS)/6_1_fill.odb $(ECO_EQUIVALENCE)/pass $(SEAL_RING) $(STAMPS)/eco_fill.sum
	$(ORFS) SEAL_GDS=$(abspath $(SEAL_RING)) do-6_final.sdc do-6_report do-gds
	$(kit_fill)
	@$(critical_nets)
	sort -u $(FILL_KEEPOUT).nets $(ECO_BEFORE_RESULTS)/6_fill_keepout.nets $(ECO_PATCH)/eco.nets -o $(FILL_KEEPOUT).nets
	$(call own_fill,$(FILL_KEEPOUT).nets)
	$(PYTHON_EXE) flow/eco_fill_layers.py $(RESULTS)/6_final.gds $(ECO_BEFORE_RESULTS)/6_final.gds $(ECO_FROZEN_FILL)
endif

# The changed area of each mask layer against the previous revision, fill included, for the ECO's run record
# (about 20 minutes)
.PHONY: mask-changes
mask-changes: $(RESULTS)/6_final.def
	@test -n "$(REVISION_SUFFIX)" || { echo "mask-changes: an ECO revision only"; false; }
	$(PYTHON_EXE) scripts/mask_changes.py $(ECO_BEFORE_RESULTS)/6_final.gds $(RESULTS)/6_final.gds $(BUILD)/mask_changes.txt

# A patch that no longer applies to the frozen sources must stop the copy
.PHONY: eco-patch-case
eco-patch-case:
	@out=$$($(MAKE) --no-print-directory eco-sources ECO_PATCHES=tests/cases/eco_stale.patch ECO_BUILD=build/eco_case 2>&1); \
	if test $$? -ne 0 && echo "$$out" | grep -q "does not apply"; then echo "fails as it should: a stale patch"; \
	else echo "$$out" | tail -5; echo "FAIL  a stale patch was applied"; false; fi

# The patched bench on the patched RTL, as sign-off runs it
.PHONY: signoff-ci-eco
signoff-ci-eco: $(ECO_DESIGN)
	signoff run signoff/$(TOP)$(GRADE_SUFFIX)_$(ECO_REVISION).toml --only lock,design,bench --out build/signoff_ci$(GRADE_SUFFIX)_$(ECO_REVISION) -j 8

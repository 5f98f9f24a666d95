# Netlist checks that sign-off does not make

CHECK_FLOW = $(or $(BUILD),build/flow)
# Logs and builds of these checks, one folder for each grade
CHECKS_OUT ?= build/checks$(GRADE_SUFFIX)
CHECK_NETLIST ?= $(CHECK_FLOW)/results/ihp-sg13g2/cld_chip/$(FLOW_VARIANT)/6_final.v

# The flow's chain list is written with the placed netlist, and a later placement rewrites it, so it is held
# against the placed netlist only
CHECK_CHAIN_LIST = $(CHECK_FLOW)/reports/ihp-sg13g2/cld_chip/base/scan_chains.rpt
CHECK_CHAIN_REPORT ?= $(if $(filter $(CHECK_FLOW)/place/%,$(CHECK_NETLIST)),$(wildcard $(CHECK_CHAIN_LIST)))

.PHONY: check-scan check-fourstate check-gate-bist netlist-checks

# Scan shift through every chain, lengths traced in the netlist
check-scan:
	OUT=$(CHECKS_OUT)/scan scripts/check_scan.sh $(CHECK_NETLIST) $(CHECK_CHAIN_REPORT)

# Control outputs known after both resets, on the RTL and the netlist
check-fourstate:
	OUT=$(CHECKS_OUT)/fourstate scripts/check_fourstate.sh $(CHECK_NETLIST)

# The bench's BIST run on gates, with the kit's SRAM models
check-gate-bist:
	OUT=$(CHECKS_OUT)/gatebist DESIGN=$(DESIGN_FILE) scripts/check_gate_bist.sh $(CHECK_NETLIST)

netlist-checks:
	@failed=""; \
	OUT=$(CHECKS_OUT)/scan scripts/check_scan.sh $(CHECK_NETLIST) $(CHECK_CHAIN_REPORT) || failed="$$failed scan"; \
	OUT=$(CHECKS_OUT)/fourstate $(if $(REVISION_SUFFIX),SOURCE_DIR=$(ECO_SOURCES)) scripts/check_fourstate.sh $(CHECK_NETLIST) \
	  || failed="$$failed fourstate"; \
	OUT=$(CHECKS_OUT)/gatebist DESIGN=$(DESIGN_FILE) scripts/check_gate_bist.sh $(CHECK_NETLIST) || failed="$$failed gate-bist"; \
	test -z "$$failed" || { echo "netlist checks failed:$$failed"; false; }

# Each FLW message ID in one file and for one message
.PHONY: check-message-ids
check-message-ids:
	tclsh scripts/check_message_ids.tcl flow scripts tools

# Supply and outline checks that sign-off does not make

# A whole sign-off run's folder: its report, its copy of the layout and the solver's currents. The second
# scenario's power and drop come from a run with --only power,ir beside it.
CHECK_SIGNOFF ?= build/signoff_full
CHECK_SIGNOFF_SECOND ?= $(CHECK_SIGNOFF)_storm
CHECK_POWER_RUNS ?= $(CHECK_SIGNOFF) $(CHECK_SIGNOFF_SECOND)
CHECK_POWER_REPORT ?= $(CHECK_SIGNOFF)/report.json
CHECK_POWER_LAYOUT ?= $(CHECK_SIGNOFF)/layout/final.odb
CHECK_CURRENTS ?= $(CHECK_SIGNOFF)/ir/VDD.current.csv $(CHECK_SIGNOFF)/ir/VSS.current.csv

# The placed database (6_final.odb or 6_final.def for the final one) and the synthesized netlist; an empty
# UTILIZATION_LIMIT (percent) takes the bar that PLACE_DENSITY gives. ECO 1's placement is the base's, and
# its netlist the patched RTL's.
CHECK_PLACED ?= $(if $(REVISION_SUFFIX),$(BASE_RESULTS)/3_place.odb,$(CHECK_FLOW)/results/ihp-sg13g2/cld_chip/base/3_place.odb)
CHECK_SYNTH_NETLIST ?= $(if $(REVISION_SUFFIX),$(ECO_NETLIST),$(CHECK_FLOW)/synth/cld_chip.v)
UTILIZATION_LIMIT ?=

.PHONY: check-power check-power-run check-utilization check-cases

# Static drop per rail and current density in every strap and via, at 1.25 times each scenario's own power
power_check = REPORT=$(1) DATABASE=$(2) TECH_LEF=$(firstword $(KIT_LEFS)) CURRENTS="$(3)" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit scripts/check_power.tcl

check-power:
	@failed=""; \
	for run in $(CHECK_POWER_RUNS); do \
	  echo "check-power: $$run"; \
	  $(call power_check,$$run/report.json,$$run/layout/final.odb,$$run/ir/VDD.current.csv $$run/ir/VSS.current.csv) \
	    || failed="$$failed $$run"; \
	done; \
	test -z "$$failed" || { echo "check-power failed:$$failed"; false; }

# One scenario's report, layout and currents, each given on its own
check-power-run:
	$(call power_check,$(CHECK_POWER_REPORT),$(CHECK_POWER_LAYOUT),$(CHECK_CURRENTS))

# Utilization of the placed design, and the outline from the synthesized cells and SRAMs
check-utilization:
	DATABASE=$(CHECK_PLACED) NETLIST=$(CHECK_SYNTH_NETLIST) LEFS="$(ALL_LEFS)" CONFIG=flow/config.mk \
	  UTILIZATION_LIMIT=$(UTILIZATION_LIMIT) $(LAYOUT) scripts/check_utilization.tcl

# Tables and drop maps of doc/power_integrity.rst from both scenarios' sign-off runs, written to doc/power (doc/power/133
# for the 133 MHz grade). It is
# asked for by name only. POWER_RUN names the run in every figure (signoff-05 for build/signoff_05, or
# "signoff-04 layout" for power runs of our own on that run's layout). The density check runs first on each
# scenario for its table; it may fail a bar and still give one, and the report fails where there is none.
POWER_RUN ?= $(subst _,-,$(notdir $(CHECK_SIGNOFF)))
POWER_REPORT_OUT ?= doc/power$(if $(GRADE),/$(GRADE))
POWER_REPORT_WORK ?= build/power_report$(GRADE_SUFFIX)

.PHONY: power-report
power-report:
	@mkdir -p $(POWER_REPORT_WORK)
	@scenarios=""; \
	for run in $(CHECK_POWER_RUNS); do \
	  name=$$(basename $$run); \
	  rm -f $(POWER_REPORT_WORK)/$$name.tsv; \
	  TABLE=$(POWER_REPORT_WORK)/$$name.tsv \
	    $(call power_check,$$run/report.json,$$run/layout/final.odb,$$run/ir/VDD.current.csv $$run/ir/VSS.current.csv) \
	    > $(POWER_REPORT_WORK)/$$name.log 2>&1 \
	    || echo "power-report: the density check failed on $$run, see $(POWER_REPORT_WORK)/$$name.log"; \
	  scenarios="$$scenarios --scenario $$run $(POWER_REPORT_WORK)/$$name.tsv $(POWER_REPORT_WORK)/$$name.log"; \
	done; \
	$(PYTHON_EXE) scripts/power_report.py $$scenarios --run "$(POWER_RUN)" --sram-lib $(SRAM_DIR)/lib \
	  --out $(POWER_REPORT_OUT)

# Each of these checks must fail on its bad inputs, and for the reason given
expect_failure = out=$$($(MAKE) --no-print-directory $(1) 2>&1); \
	if test $$? -ne 0 && echo "$$out" | grep -q "$(2)"; then echo "fails as it should: $(1)"; \
	else echo "$$out" | tail -8; echo "FAIL  not seen to fail: $(1)"; failed=1; fi

check-cases:
	@failed=0; \
	$(call expect_failure,check-power-run CHECK_CURRENTS=tests/cases/power_strap_over/VDD.current.csv,FAIL  TopMetal2); \
	$(call expect_failure,check-power-run CHECK_CURRENTS=tests/cases/power_truncated/VDD.current.csv,line 4: 5 fields); \
	$(call expect_failure,check-power-run CHECK_CURRENTS=tests/cases/power_unknown_layer/VDD.current.csv,no DC limit for Metal6); \
	$(call expect_failure,check-power-run CHECK_CURRENTS=tests/cases/power_good/VDD.current.csv \
	  CHECK_POWER_REPORT=tests/cases/power_drop_over.json,FAIL  VDD drop); \
	$(call expect_failure,check-power CHECK_SIGNOFF=build/signoff_missing,missing or empty); \
	$(call expect_failure,check-power CHECK_SIGNOFF_SECOND=build/signoff_missing,missing or empty); \
	$(call expect_failure,check-utilization CHECK_PLACED=tests/cases/utilization_truncated.def,ODB-0421); \
	$(call expect_failure,check-utilization UTILIZATION_LIMIT=10,FAIL  utilization); \
	$(call expect_failure,power-report CHECK_SIGNOFF=build/signoff_missing POWER_RUN=signoff-00 \
	  POWER_REPORT_OUT=$(CHECKS_OUT)/power_report_cases,missing sign-off folder); \
	$(call expect_failure,power-report CHECK_POWER_RUNS="tests/cases/power_report_bad_voltage build/signoff_missing" \
	  POWER_RUN=signoff-00 POWER_REPORT_OUT=$(CHECKS_OUT)/power_report_cases,missing sign-off folder: build/signoff_missing); \
	$(call expect_failure,power-report \
	  CHECK_POWER_RUNS="tests/cases/power_report_no_window tests/cases/power_report_bad_voltage" \
	  POWER_RUN=signoff-00 POWER_REPORT_OUT=$(CHECKS_OUT)/power_report_cases,no activity window); \
	$(call expect_failure,power-report \
	  CHECK_POWER_RUNS="tests/cases/power_report_bad_voltage tests/cases/power_report_no_window" \
	  POWER_RUN=signoff-00 POWER_REPORT_OUT=$(CHECKS_OUT)/power_report_cases,VDD.voltage.csv line 4: 5 fields); \
	$(call expect_failure,place-timing RESET_SLACK_LIMIT=20,the core reset misses); \
	$(call expect_failure,check-pad-inputs PAD_INPUT_TRANSITION_LIMIT=0.05,pad inputs are above); \
	$(call expect_failure,check-pad-inputs CHECK_PAD_DATABASE=build/missing.odb,no database); \
	$(call expect_failure,fill-timing-case,Unreadable fill shape); \
	$(call expect_failure,fill-bound-case,misses the limit); \
	$(call expect_failure,fill-touch-case,touch or overlap drawn metal); \
	$(call expect_failure,keepout-case KEEPOUT_CASE_NETS=build/missing.nets,No such file); \
	$(call expect_failure,check-spares SPARE_PLACES_REFERENCE=tests/cases/spares_unread.places,unread line); \
	mkdir -p $(CHECKS_OUT) && sed '1s/^\([^ ]* [^ ]*\) [0-9]*/\1 0/' $(SPARE_PLACES) > $(CHECKS_OUT)/spares_moved.places; \
	$(call expect_failure,check-spares SPARE_PLACES_REFERENCE=$(CHECKS_OUT)/spares_moved.places,FAIL  every spare of the reference); \
	$(call expect_failure,keepout-case KEEPOUT_CASE_WIRES=tests/cases/fill_keepout_no_count.txt,expected the count line); \
	$(MAKE) --no-print-directory keepout-case > $(CHECKS_OUT)/keepout_case.log 2>&1 && grep -q "^0 wire rectangles of 0 nets" \
	  $(CHECKS_OUT)/keepout_case.log && echo "passes as it should: keepout-case on an empty net list" \
	  || { tail -5 $(CHECKS_OUT)/keepout_case.log; echo "FAIL  keepout-case on an empty net list"; failed=1; }; \
	$(call expect_failure,topmetal2-case TOPMETAL2_CASE=bad,FAIL  TM2.bR: 1 markers); \
	$(MAKE) --no-print-directory topmetal2-case TOPMETAL2_CASE=good > $(CHECKS_OUT)/topmetal2_good.log 2>&1 \
	  && echo "passes as it should: topmetal2-case on wide lines that keep to the rule" \
	  || { tail -5 $(CHECKS_OUT)/topmetal2_good.log; echo "FAIL  topmetal2-case on wide lines that keep to the rule"; failed=1; }; \
	$(call expect_failure,io-supply IO_SUPPLY_FAST_LIB=tests/cases/io_supply_no_fall_transition.lib \
	  IO_SUPPLY_OUT=$(CHECKS_OUT)/io_supply_case,no fall_transition); \
	test $$failed = 0

# TopMetal2 space beside wide lines, by our own rule deck, which sign-off also runs (decks.own), on the
# final GDS or on a small case layout
TOPMETAL2_GDS ?= $(RESULTS)/6_final.gds
TOPMETAL2_TOP ?= $(TOP)
TOPMETAL2_OUT ?= $(CHECKS_OUT)/topmetal2
.PHONY: check-topmetal2 topmetal2-case
check-topmetal2:
	@mkdir -p $(TOPMETAL2_OUT)
	@test -s $(TOPMETAL2_GDS) || { echo "FAIL  no GDS at $(TOPMETAL2_GDS)"; false; }
	@rm -f $(TOPMETAL2_OUT)/$(TOPMETAL2_TOP).lyrdb
	klayout -b -r signoff/rules/topmetal2.drc -rd input=$(abspath $(TOPMETAL2_GDS)) -rd top_cell=$(TOPMETAL2_TOP) \
	  -rd report=$(abspath $(TOPMETAL2_OUT))/$(TOPMETAL2_TOP).lyrdb > $(TOPMETAL2_OUT)/$(TOPMETAL2_TOP).log 2>&1
	$(PYTHON_EXE) scripts/drc_markers.py $(TOPMETAL2_OUT)/$(TOPMETAL2_TOP).lyrdb

topmetal2-case:
	@mkdir -p $(CHECKS_OUT)/topmetal2
	$(PYTHON_EXE) tests/cases/topmetal2_wide.py $(TOPMETAL2_CASE) $(CHECKS_OUT)/topmetal2/$(TOPMETAL2_CASE).gds
	$(MAKE) --no-print-directory check-topmetal2 TOPMETAL2_GDS=$(CHECKS_OUT)/topmetal2/$(TOPMETAL2_CASE).gds \
	  TOPMETAL2_TOP=topmetal2_$(TOPMETAL2_CASE)

# The fill keep-out of an empty net list, which is valid, on the final DEF, and the fill's reading of the
# wires (it stops at the keep-out file, before the GDS is read)
KEEPOUT_CASE_NETS ?= $(CHECKS_OUT)/keepout_case/empty.nets
KEEPOUT_CASE_WIRES ?= $(CHECKS_OUT)/keepout_case/empty.wires
.PHONY: keepout-case
keepout-case:
	@mkdir -p $(CHECKS_OUT)/keepout_case
	@test -f $(KEEPOUT_CASE_NETS) || : > $(CHECKS_OUT)/keepout_case/empty.nets
	$(PYTHON_EXE) flow/critical_wires.py $(RESULTS)/6_final.def $(KEEPOUT_CASE_NETS) $(CHECKS_OUT)/keepout_case/empty.wires
	$(PYTHON_EXE) flow/fill.py build/missing.gds $(CHECKS_OUT)/keepout_case/unused.gds $(KEEPOUT_CASE_WIRES) 2>&1 \
	  | tee $(CHECKS_OUT)/keepout_case/fill.log; grep -q "missing.gds" $(CHECKS_OUT)/keepout_case/fill.log

# The fill list of a small layout whose fill crosses a wire
.PHONY: fill-touch-case
fill-touch-case:
	@mkdir -p $(CHECKS_OUT)/fill_case
	@$(PYTHON_EXE) tests/cases/fill_over_wire.py $(CHECKS_OUT)/fill_case/fill_over_wire.gds
	$(PYTHON_EXE) flow/fill_shapes.py $(CHECKS_OUT)/fill_case/fill_over_wire.gds $(CHECKS_OUT)/fill_case/fill.txt 0 0 20 20

# The bound with fill on the filled extraction at four times its capacitance
.PHONY: fill-bound-case
fill-bound-case:
	@test -s $(FILL_TIMING)/filled.spef
	@for corner in max min; do \
	  sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 4 PF/' $(FILL_TIMING)/filled.spef > $(FILL_TIMING)/heavy.$$corner.spef; \
	done
	@$(call fill_bound,heavy)

# The fill extraction on a shape list with an unreadable line
.PHONY: fill-timing-case
fill-timing-case:
	@mkdir -p $(FILL_TIMING)
	@$(call fill_extract,tests/cases/fill_shapes_bad.txt,$(FILL_TIMING)/case)

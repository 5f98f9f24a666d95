# Hand-off views of the chip from the final database. Each view is read back in the step that writes
# it, by the tool that takes it, and a view that does not read back fails its step and is removed.

VIEWS ?= build/views$(GRADE_SUFFIX)$(REVISION_SUFFIX)
VIEW_LOGS = $(VIEWS)/logs
VIEW_REPORTS = $(VIEWS)/reports

FINAL_DATABASE = $(RESULTS)/6_final.odb
FINAL_GDS = $(RESULTS)/6_final.gds
# openroad can't read the router's database, so it reads the DEF written beside it
FINAL_DEF = $(RESULTS)/6_final.def

VIEW_GDS = $(VIEWS)/$(TOP).gds
VIEW_NETLIST = $(VIEWS)/$(TOP).v
VIEW_SUPPLY_NETLIST = $(VIEWS)/$(TOP).supply.v
VIEW_LEF = $(VIEWS)/$(TOP).lef
VIEW_SPEF = $(VIEWS)/$(TOP).nominal.spef $(VIEWS)/$(TOP).max.spef $(VIEWS)/$(TOP).min.spef
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEW_SDC = $(foreach mode,$(MODES),$(VIEWS)/$(TOP).$(mode).sdc)

TIMER := sta -no_init -threads $(THREADS) -exit
TYP_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIBS) \
  $(KIT_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
VIEW_EXTRACTION_HOOK := $(patsubst PRE_FINAL_REPORT_TCL=%,%,$(LAYOUT_HOOKS))
# Pads in the ring, signal and supply, each with its bond pad
PADS := 89

# Sign-off's slow corner takes 12% more capacitance than the nominal extraction, its fast one 12% less
MIN_RC_SCALE := $(shell awk 'BEGIN { print 2 - $(RC_CAPACITANCE_SCALE) }')

# Each corner's libraries and parasitics
corner_libs_slow_1p08V_125C = $(SLOW_LIBS)
corner_libs_typ_1p20V_25C = $(TYP_LIBS)
corner_libs_fast_1p32V_m40C = $(FAST_LIBS)
corner_rc_slow_1p08V_125C = max
corner_rc_typ_1p20V_25C = nominal
corner_rc_fast_1p32V_m40C = min

# The models time the functional mode, in which case analysis holds these ports low, so they have no arc
MODEL_SDC = $(dir $(FLOW_SDC))func.sdc
MODEL_CONSTANT_PORTS := test_mode scan_en

.PHONY: views views-gds views-netlist views-lef views-spef views-liberty views-sdc check-views-cases \
  views-read-gds views-read-netlist views-read-supply-netlist views-read-lef views-read-liberty views-read-spef \
  views-read-sdc

views: views-gds views-netlist views-lef views-spef views-liberty views-sdc
views-gds: $(VIEW_GDS)
views-netlist: $(VIEW_NETLIST) $(VIEW_SUPPLY_NETLIST)
views-lef: $(VIEW_LEF)
views-spef: $(VIEW_SPEF)
views-liberty: $(VIEW_LIBERTY)
views-sdc: $(VIEW_SDC)

# A read-back session: $(call read_back,log,command). It fails where the command fails or the tool
# warns, and shows why; otherwise it shows the session's last line.
TOOL_COMPLAINT := ^(Warning|Error)|\[(WARNING|ERROR)
read_back = { mkdir -p $(dir $(1)); \
	if $(2) > $(1) 2>&1 && ! grep -qE '$(TOOL_COMPLAINT)' $(1); then \
	  tail -1 $(1); \
	else \
	  grep -E '^FAIL|$(TOOL_COMPLAINT)' $(1) | head -6 | grep . || tail -3 $(1); \
	  echo "read-back failed, log in $(1)"; false; \
	fi; }

# Read-backs: $(call read_NAME,file,log[,more])
read_gds = $(call read_back,$(2),$(PYTHON_EXE) flow/views/read_gds.py $(1) $(TOP) $(DIE_SIZE))
read_netlist = $(call read_back,$(2),LIBS="$(SLOW_LIBS)" NETLIST=$(1) TOP=$(TOP) $(TIMER) flow/views/read_netlist.tcl)
read_supply_netlist = $(call read_back,$(2),LEFS="$(ALL_LEFS)" NETLIST=$(1) TOP=$(TOP) \
	$(OPENROAD) flow/views/read_supply_netlist.tcl)
read_lef = $(call read_back,$(2),TECH_LEF=$(firstword $(KIT_LEFS)) PAD_LEFS="$(PAD_LEFS)" LEF=$(1) \
	NETLIST=$(VIEW_NETLIST) TOP=$(TOP) DIE_SIZE=$(DIE_SIZE) PADS=$(PADS) $(OPENROAD) flow/views/read_abstract.tcl)
# more: the report of arcs by pin
read_liberty = $(call read_back,$(2),LIBERTY=$(1) NETLIST=$(VIEW_NETLIST) TOP=$(TOP) REPORT=$(3) \
	CONSTANT_PORTS="$(MODEL_CONSTANT_PORTS)" $(TIMER) flow/views/read_liberty.tcl)
# more: the corner's capacitance scale
read_spef = $(call read_back,$(2),LEFS="$(ALL_LEFS)" LIBS="$(SLOW_LIBS)" DEF=$(FINAL_DEF) SPEF=$(1) SCALE=$(3) \
	DISCONNECTED="$(VIEW_DISCONNECTED)" $(OPENROAD) flow/views/read_spef.tcl)
# The ECOs' pin moves, whose old drivers are left without a load
VIEW_DISCONNECTED ?= $(foreach revision,$(ECO_CHAIN),build/$(revision)$(GRADE_SUFFIX)/patch/eco.connect.txt)
# more: the mode. The written constraints must time the netlist view exactly as the mode's own files do.
sdc_figures = $(call read_back,$(2),LIBS="$(SLOW_LIBS)" NETLIST=$(VIEW_NETLIST) TOP=$(TOP) SDC=$(1) FIGURES=$(3) \
	$(TIMER) flow/views/sdc_figures.tcl)
read_sdc = { \
	$(call sdc_figures,$(dir $(FLOW_SDC))$(3).sdc,$(2:.log=.source.log),$(2:.log=.source.figures.txt)) && \
	$(call sdc_figures,$(1),$(2),$(2:.log=.figures.txt)) && \
	if ! diff $(2:.log=.source.figures.txt) $(2:.log=.figures.txt) > $(2:.log=.diff); then \
	  head -6 $(2:.log=.diff); echo "FAIL  $(1) times the netlist otherwise than $(3).sdc"; false; \
	fi; }

# Seconds that a view's step took
view_time = echo "views: $(1) written and read back in $$(( $$(date +%s) - start )) s"

# GDS: the filled, sealed layout that sign-off reads, copied as it is
$(VIEW_GDS): $(FINAL_GDS) flow/views/read_gds.py
	@mkdir -p $(@D); start=$$(date +%s); \
	cp $< $@ && cmp $< $@ || exit 1; \
	$(call read_gds,$@,$(VIEW_LOGS)/gds.log) || { rm -f $@; exit 1; }; \
	$(call view_time,GDS)

# Final netlist without supplies, for the timer and the simulator, and with them, for the router and LVS
$(VIEW_NETLIST) $(VIEW_SUPPLY_NETLIST) &: $(FINAL_DATABASE) flow/views/netlist.tcl flow/views/read_netlist.tcl \
  flow/views/read_supply_netlist.tcl
	@mkdir -p $(VIEW_LOGS); start=$$(date +%s); \
	DATABASE=$(FINAL_DATABASE) NETLIST=$(VIEW_NETLIST) SUPPLY_NETLIST=$(VIEW_SUPPLY_NETLIST) \
	  $(LAYOUT) -log $(VIEW_LOGS)/netlist.log flow/views/netlist.tcl > /dev/null \
	  || { tail -5 $(VIEW_LOGS)/netlist.log; rm -f $(VIEW_NETLIST) $(VIEW_SUPPLY_NETLIST); exit 1; }; \
	{ $(call read_netlist,$(VIEW_NETLIST),$(VIEW_LOGS)/read_netlist.log) && \
	  $(call read_supply_netlist,$(VIEW_SUPPLY_NETLIST),$(VIEW_LOGS)/read_supply_netlist.log); } \
	  || { rm -f $(VIEW_NETLIST) $(VIEW_SUPPLY_NETLIST); exit 1; }; \
	$(call view_time,netlists)

# Abstract: outline, pins on the bond pads, obstructions
$(VIEW_LEF): $(FINAL_DATABASE) $(VIEW_NETLIST) flow/views/abstract.tcl flow/views/read_abstract.tcl flow/views/ports.tcl
	@mkdir -p $(VIEW_LOGS); start=$$(date +%s); \
	DATABASE=$(FINAL_DATABASE) LEF=$@ $(LAYOUT) -log $(VIEW_LOGS)/abstract.log flow/views/abstract.tcl > /dev/null \
	  || { tail -5 $(VIEW_LOGS)/abstract.log; rm -f $@; exit 1; }; \
	$(call read_lef,$@,$(VIEW_LOGS)/read_abstract.log) || { rm -f $@; exit 1; }; \
	$(call view_time,LEF)

# Parasitics: one extraction at nominal RC with the kit's rules, and sign-off's minimum by the
# capacitance unit, as the flow's final step does. The slow corner's maximum is extracted with the metal
# fill as a grounded net, the bound that make signoff times, so the slow views describe the filled layout.
$(VIEW_SPEF) &: $(FINAL_DATABASE) $(FILL_LIST) $(VIEW_DISCONNECTED) flow/views/extract.tcl flow/views/read_spef.tcl flow/fill_parasitics.tcl \
  $(VIEW_EXTRACTION_HOOK)
	@mkdir -p $(VIEW_LOGS); start=$$(date +%s); \
	nominal=$(VIEWS)/$(TOP).nominal.spef; \
	DATABASE=$(FINAL_DATABASE) EXTRACTION_HOOK=$(VIEW_EXTRACTION_HOOK) TECH_LEF=$(firstword $(KIT_LEFS)) \
	  RCX_RULES=$(KIT_DIR)/rcx_patterns.rules SPEF=$$nominal \
	  $(LAYOUT) -log $(VIEW_LOGS)/extract.log flow/views/extract.tcl > /dev/null \
	  || { tail -5 $(VIEW_LOGS)/extract.log; rm -f $(VIEW_SPEF); exit 1; }; \
	$(call fill_extract,$(FILL_LIST),$(VIEW_LOGS)/filled) || { rm -f $(VIEW_SPEF); exit 1; }; \
	mv $(VIEW_LOGS)/filled.max.spef $(VIEWS)/$(TOP).max.spef; \
	rm -f $(VIEW_LOGS)/filled.spef $(VIEW_LOGS)/filled.min.spef; \
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(MIN_RC_SCALE) PF/' $$nominal > $(VIEWS)/$(TOP).min.spef; \
	{ $(call read_spef,$$nominal,$(VIEW_LOGS)/read_nominal_spef.log,1) && \
	  $(call read_spef,$(VIEWS)/$(TOP).max.spef,$(VIEW_LOGS)/read_max_spef.log,$(RC_CAPACITANCE_SCALE)) && \
	  $(call read_spef,$(VIEWS)/$(TOP).min.spef,$(VIEW_LOGS)/read_min_spef.log,$(MIN_RC_SCALE)); } \
	  || { rm -f $(VIEW_SPEF); exit 1; }; \
	$(call view_time,SPEF)

# Timing models, one session a corner with only that corner's libraries and parasitics loaded. A
# driving cell in the constraints would count into every arc, so none may stand there.
$(VIEW_LIBERTY): $(VIEWS)/$(TOP)_%.lib: $(FINAL_DATABASE) $(VIEW_SPEF) $(VIEW_NETLIST) $(SDC_FILES) \
  flow/views/timing_model.tcl flow/views/read_liberty.tcl flow/views/ports.tcl
	@mkdir -p $(VIEW_LOGS); start=$$(date +%s); \
	if grep -n set_driving_cell $(SDC_FILES); then echo "the timing models need constraints without a driving cell"; exit 1; fi; \
	LIBS="$(corner_libs_$*)" DATABASE=$(FINAL_DATABASE) SDC=$(MODEL_SDC) SPEF=$(VIEWS)/$(TOP).$(corner_rc_$*).spef \
	  LIBRARY=$(TOP)_$* TOP=$(TOP) LIBERTY=$@ $(LAYOUT) -log $(VIEW_LOGS)/timing_model_$*.log flow/views/timing_model.tcl \
	  > /dev/null || { tail -5 $(VIEW_LOGS)/timing_model_$*.log; rm -f $@; exit 1; }; \
	$(call read_liberty,$@,$(VIEW_LOGS)/read_liberty_$*.log,$(VIEW_REPORTS)/$(TOP)_$*.arcs.txt) || { rm -f $@; exit 1; }; \
	$(call view_time,Liberty $*)

# Each mode's constraints as the timer reads them for sign-off, with the clock tree built
$(VIEW_SDC): $(VIEWS)/$(TOP).%.sdc: $(FINAL_DATABASE) $(VIEW_NETLIST) $(SDC_FILES) flow/views/constraints.tcl \
  flow/views/sdc_figures.tcl
	@mkdir -p $(VIEW_LOGS); start=$$(date +%s); \
	LIBS="$(SLOW_LIBS)" DATABASE=$(FINAL_DATABASE) SDC=$(dir $(FLOW_SDC))$*.sdc OUTPUT=$@ \
	  $(LAYOUT) -log $(VIEW_LOGS)/constraints_$*.log flow/views/constraints.tcl > /dev/null \
	  || { tail -5 $(VIEW_LOGS)/constraints_$*.log; rm -f $@; exit 1; }; \
	$(call read_sdc,$@,$(VIEW_LOGS)/read_sdc_$*.log,$*) || { rm -f $@; exit 1; }; \
	$(call view_time,SDC $*)

# Read-backs alone, of a view or of another file (VIEW_READ=FILE); their logs go to $(VIEWS)/checks
VIEW_READ ?=
VIEW_CHECKS = $(VIEWS)/checks
VIEW_SCALE ?= $(RC_CAPACITANCE_SCALE)
VIEW_MODE ?= func

READ_GDS = $(or $(VIEW_READ),$(VIEW_GDS))
READ_NETLIST = $(or $(VIEW_READ),$(VIEW_NETLIST))
READ_SUPPLY_NETLIST = $(or $(VIEW_READ),$(VIEW_SUPPLY_NETLIST))
READ_LEF = $(or $(VIEW_READ),$(VIEW_LEF))
READ_LIBERTY = $(or $(VIEW_READ),$(firstword $(VIEW_LIBERTY)))
READ_SPEF = $(or $(VIEW_READ),$(VIEWS)/$(TOP).max.spef)
READ_SDC = $(or $(VIEW_READ),$(VIEWS)/$(TOP).$(VIEW_MODE).sdc)
read_log = $(VIEW_CHECKS)/$(notdir $(1)).log

views-read-gds:
	@$(call read_gds,$(READ_GDS),$(call read_log,$(READ_GDS)))
views-read-netlist:
	@$(call read_netlist,$(READ_NETLIST),$(call read_log,$(READ_NETLIST)))
views-read-supply-netlist:
	@$(call read_supply_netlist,$(READ_SUPPLY_NETLIST),$(call read_log,$(READ_SUPPLY_NETLIST)))
views-read-lef:
	@$(call read_lef,$(READ_LEF),$(call read_log,$(READ_LEF)))
views-read-liberty:
	@$(call read_liberty,$(READ_LIBERTY),$(call read_log,$(READ_LIBERTY)),$(VIEW_CHECKS)/$(notdir $(READ_LIBERTY)).arcs.txt)
views-read-spef:
	@$(call read_spef,$(READ_SPEF),$(call read_log,$(READ_SPEF)),$(VIEW_SCALE))
views-read-sdc:
	@$(call read_sdc,$(READ_SDC),$(call read_log,$(READ_SDC)),$(VIEW_MODE))

# Each read-back must refuse its bad inputs, for the reason given. The netlist, abstract and SDC cases
# read against the netlist view, and the SPEF cases against the final layout.
check-views-cases: $(VIEW_NETLIST)
	@failed=0; \
	$(call expect_failure,views-read-gds VIEW_READ=tests/cases/views_not_gds.gds,does not read); \
	$(call expect_failure,views-read-netlist VIEW_READ=tests/cases/views_netlist_truncated.v,syntax error); \
	$(call expect_failure,views-read-supply-netlist VIEW_READ=tests/cases/views_supply_unconnected.v,FAIL  1 supply pins unconnected); \
	$(call expect_failure,views-read-lef VIEW_READ=tests/cases/views_abstract_small.lef,FAIL  outline); \
	$(call expect_failure,views-read-lef VIEW_READ=tests/cases/views_abstract_pin_off_pad.lef,not a bond pad); \
	$(call expect_failure,views-read-liberty VIEW_READ=tests/cases/views_liberty_truncated.lib,syntax error); \
	$(call expect_failure,views-read-liberty VIEW_READ=tests/cases/views_liberty_no_arc.lib,ports without a timing arc); \
	$(call expect_failure,views-read-spef VIEW_READ=tests/cases/views_spef_nominal_as_max.spef,FAIL  \*C_UNIT 1 PF); \
	$(call expect_failure,views-read-spef VIEW_READ=tests/cases/views_spef_one_net.spef,drivers unannotated); \
	$(call expect_failure,views-read-spef VIEW_READ=tests/cases/views_spef_unknown_net.spef,not found); \
	$(call expect_failure,views-read-spef VIEW_DISCONNECTED=tests/cases/views_eco_connect_unread.txt,unread line); \
	$(call expect_failure,views-read-sdc VIEW_READ=tests/cases/views_sdc_unknown_pin.sdc,not found); \
	$(call expect_failure,views-read-sdc VIEW_READ=tests/cases/views_sdc_period.sdc,times the netlist otherwise); \
	test $$failed = 0

# Pinout of the final layout, doc/pinout.rst

PINOUT_DEF ?= $(RESULTS)/6_final.def
PINOUT_OUTPUT ?= doc/pinout.rst
PINOUT_LOG ?= build/pinout/pinout.log
PINOUT_CASES_OUT ?= build/pinout/cases
PINOUT_OPENROAD := openroad -no_init -threads 4 -exit

.PHONY: pinout pinout-ring-case check-pinout-cases

# The DEF is read as it stands, so this target never starts the flow
pinout:
	@mkdir -p $(dir $(PINOUT_LOG))
	@DEF=$(PINOUT_DEF) OUTPUT=$(PINOUT_OUTPUT) LEFS="$(ALL_LEFS)" RING_DEF=$(PINOUT_RING_DEF) \
	  $(PINOUT_OPENROAD) scripts/pinout.tcl > $(PINOUT_LOG) 2>&1; \
	  status=$$?; grep -h "^pinout:\|ERROR\|^Error" $(PINOUT_LOG); \
	  test $$status = 0 || { echo "pinout: FAIL: exit $$status (log $(PINOUT_LOG))"; false; }

# The pad ring of the final DEF alone, the good case below
pinout-ring-case:
	@$(MAKE) --no-print-directory pinout PINOUT_OUTPUT=$(PINOUT_CASES_OUT)/final.rst \
	  PINOUT_RING_DEF=tests/cases/pinout_ring.def

# The pad ring passes, and each bad DEF fails for its own fault
pinout_case = $(MAKE) --no-print-directory pinout PINOUT_DEF=tests/cases/pinout_$(1).def \
	  PINOUT_OUTPUT=$(PINOUT_CASES_OUT)/$(1).rst PINOUT_LOG=$(PINOUT_CASES_OUT)/$(1).log

pinout_failure = out=$$($(call pinout_case,$(1)) 2>&1); \
	if test $$? -ne 0 && echo "$$out" | grep -q "$(2)" && test ! -e $(PINOUT_CASES_OUT)/$(1).rst; then \
	  echo "fails as it should: pinout_$(1).def"; \
	else echo "$$out" | tail -8; echo "FAIL  not seen to fail: pinout_$(1).def"; failed=1; fi

check-pinout-cases:
	@mkdir -p $(PINOUT_CASES_OUT)
	@rm -f $(PINOUT_CASES_OUT)/*.rst
	@failed=0; \
	if $(call pinout_case,ring) > /dev/null 2>&1 && test -s $(PINOUT_CASES_OUT)/ring.rst; then \
	  echo "passes as it should: pinout_ring.def"; \
	else echo "FAIL  pinout_ring.def does not pass (log $(PINOUT_CASES_OUT)/ring.log)"; failed=1; fi; \
	$(call pinout_failure,missing_pad,found 88 pads); \
	$(call pinout_failure,no_bond_pad,u_pad_flash_dq_3 (flash_dq\[3\]) has no bond pad); \
	$(call pinout_failure,edge_count,the east edge has 21 pads); \
	$(call pinout_failure,truncated,ERROR ODB-); \
	$(call pinout_failure,absent,no DEF tests/cases/pinout_absent.def); \
	test $$failed = 0

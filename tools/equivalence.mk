# Equivalence commands

# Rules here must not take the default goal of the file that includes this one
equivalence_previous_goal := $(.DEFAULT_GOAL)

EQUIV_OUT ?= $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1800
EQUIV_LEVELS ?= $(LEVELS)
EQUIV_RESET_CYCLES ?= 16

# Write the netlist of layout $(2) of level $(1) to $(3)
equiv_export = mkdir -p $(dir $(3)) && \
	{ $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(if $(BLACKBOX_$(1)),$(PARTITION_LEF)),echo 'read_lef $(lef)';) \
	echo 'read_def $(2)'; echo 'write_verilog $(3)'; } > $(3).tcl && \
	$(CHECK_LAYOUT) $(3).tcl > $(3).log 2>&1 || { tail -5 $(3).log; echo "could not write $(3) from $(2)"; exit 1; }

# Netlist that level $(1) is proved on: its last netlist, or one written from its last layout
equiv_netlist = $(if $(filter %.def,$(LAST_NETLIST_$(1))),$(EQUIV_OUT)/$(1)-layout.v,$(LAST_NETLIST_$(1)))

.PHONY: equivalence eqcheck equivalence-fault

# Prove every level, even after one fails, and fail if any did
equivalence:
	@failed=""; \
	for level in $(EQUIV_LEVELS); do \
		$(MAKE) --no-print-directory equivalence-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "EQUIVALENCE FAIL:$$failed"; exit 1; fi

eqcheck: equivalence
eqcheck-%: equivalence-% ;

# Prove with scan_en held low and the stitched scan outputs left out, since
# the RTL ties them low. Both designs start from the reset held for its
# minimum length. A partition is a black box at the top.
equivalence-%: FORCE
	@echo "== equivalence of $* on $(LAST_NETLIST_$*)"
	@test -f "$(LAST_NETLIST_$*)" || { echo "EQUIVALENCE FAIL $*: missing netlist $(LAST_NETLIST_$*)"; exit 1; }
	@$(if $(filter %.def,$(LAST_NETLIST_$*)),$(call equiv_export,$*,$(LAST_NETLIST_$*),$(call equiv_netlist,$*)))
	@$(PYTHON) tools/equivalence.py --top $* --rtl $(RTL_$*) --netlist $(call equiv_netlist,$*) \
		--libs $(filter-out $(PARTITION_SLOW_LIB),$(SLOW_LIBS)) --blackbox $(BLACKBOX_$*) \
		--hints $(BUILD)/$*/stages --work $(EQUIV_OUT)/$* --clock clk --constant scan_en=0 \
		--reset $(RESET_PORT)=0 --reset-cycles $(EQUIV_RESET_CYCLES) \
		--remove-port scan_out --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL)

# Prove the partition with one gate changed, which must fail
FAULT_LEVEL = $(PARTITION)
equivalence-fault:
	@echo "== equivalence of $(FAULT_LEVEL) with one gate changed"
	@$(PYTHON) tests/equiv/change_gate.py --netlist $(call equiv_netlist,$(FAULT_LEVEL)) \
		--output $(EQUIV_OUT)/fault/$(FAULT_LEVEL).v
	@$(MAKE) --no-print-directory equivalence-$(FAULT_LEVEL) LAST_NETLIST_$(FAULT_LEVEL)=$(EQUIV_OUT)/fault/$(FAULT_LEVEL).v \
		EQUIV_OUT=$(EQUIV_OUT)/fault > $(EQUIV_OUT)/fault/run.log 2>&1; status=$$?; cat $(EQUIV_OUT)/fault/run.log; \
	if [ $$status -ne 0 ] && grep -q '^EQUIVALENCE FAIL .*NOT-EQUIVALENT' $(EQUIV_OUT)/fault/run.log; then \
		echo "pass: the changed netlist fails"; \
	else \
		echo "FAIL the changed netlist was not found to differ"; exit 1; \
	fi

.DEFAULT_GOAL := $(equivalence_previous_goal)

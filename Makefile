# Taurage-LDS build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

BUILD ?= build
SIGNOFF_DIR ?= /opt/signoff
PYTHON ?= python3
STAMP = $(PYTHON) scripts/stamp.py

include mk/platform.mk
include tools/tools.mk
include tools/hooks.mk
-include model/model.mk
-include tb/bench.mk
-include mk/lds_bank_group.mk
-include mk/eco105.mk
-include mk/taurage_lds.mk
include tools/equivalence.mk
-include mk/ci.mk
-include mk/checks.mk
-include mk/handoff.mk

# Sources by level
RTL_DIR ?= rtl
RTL_lds_bank_group = $(addprefix $(RTL_DIR)/,lds_pkg.sv lds_clock_gate.sv lds_sram.sv \
	lds_int_alu.sv lds_fp32_add.sv lds_comparand.sv lds_lane_to_bank.sv \
	lds_bank_to_lane.sv lds_bank.sv lds_bank_group.sv)
RTL_taurage_lds = $(addprefix $(RTL_DIR)/,lds_pkg.sv lds_clock_gate.sv lds_sram.sv \
	lds_bank_group.sv lds_request_decode.sv lds_conflict_scan.sv lds_scan_unit.sv \
	lds_reset_pipe.sv lds_input_stage.sv lds_slot_table.sv lds_barrier.sv \
	lds_credit_counter.sv lds_return_merge.sv taurage_lds.sv)
BLACKBOX_taurage_lds = lds_bank_group

# Share of the period that synthesis aims at; the partition keeps margin for
# the estimate's spread and for the 0.952 ns revision
SYNTH_AIM_lds_bank_group = 0.94
RESET_PORT = rst_n

LEVELS = lds_bank_group taurage_lds
PARTITION = lds_bank_group

# Last netlist of each level, which equivalence and the hand-off read. A .def
# is written out as a netlist first. A later stage, such as the partition
# ECO, sets its own.
LAST_NETLIST_lds_bank_group ?= $(BUILD)/lds_bank_group/final.v
LAST_NETLIST_taurage_lds ?= $(BUILD)/taurage_lds/final.v
FLOW_COMMON = flow/common/platform.tcl flow/common/timing.tcl flow/common/scan.tcl
PLATFORM_VALUES = --value "libs=$(SLOW_LIBS)" --value "lefs=$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
	--value "dont_use=$(DONT_USE)"

.PHONY: all synth floorplan pdn place cts route abstract picture picture-routed check-floorplan early clean FORCE
all: place

# Synthesis
synth: $(foreach level,$(LEVELS),synth-$(level))
synth-%: $(BUILD)/%/synth.v ;

$(BUILD)/%/synth.stamp: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(RTL_$*) constraints/$*.func.sdc tools/synth.tcl tools/tools.mk $(PLATFORM_VALUES) \
		--value "blackbox=$(BLACKBOX_$*)" --value "reset=$(RESET_PORT)" --value "aim=$(SYNTH_AIM_$*)"

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@echo "== synthesis of $*"
	@$(call synthesize,$*,$(@D))
	@$(PYTHON) scripts/count_cells.py $(@D)/synth_cells.txt

# Layout stages of the partition, each from the last one's checkpoint
floorplan: floorplan-$(PARTITION)
pdn: pdn-$(PARTITION)
place: place-$(PARTITION)
cts: cts-$(PARTITION)
route: route-$(PARTITION)
floorplan-%: $(BUILD)/%/floorplan.odb ;
pdn-%: $(BUILD)/%/pdn.odb ;
place-%: $(BUILD)/%/placed.odb ;
cts-%: $(BUILD)/%/cts.odb ;
route-%: $(BUILD)/%/final.gds ;

$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v FORCE
	@$(STAMP) $@ $< flow/$*/floorplan.tcl flow/$*/settings.tcl $(FLOW_COMMON) \
		constraints/$*.func.sdc $(PLATFORM_VALUES)

$(BUILD)/%/pdn.stamp: $(BUILD)/%/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/$*/pdn.tcl flow/$*/settings.tcl $(FLOW_COMMON) $(PLATFORM_VALUES)

$(BUILD)/%/placed.stamp: $(BUILD)/%/pdn.odb FORCE
	@$(STAMP) $@ $< flow/$*/place.tcl flow/$*/settings.tcl $(FLOW_COMMON) \
		constraints/$*.func.sdc $(PLATFORM_VALUES)

$(BUILD)/%/cts.stamp: $(BUILD)/%/placed.odb FORCE
	@$(STAMP) $@ $< flow/$*/cts.tcl flow/$*/settings.tcl $(FLOW_COMMON) flow/common/clock.tcl flow/common/report.tcl flow/common/repair.tcl \
		flow/common/hooks.tcl $(CTS_HOOKS) constraints/$*.func.sdc $(PLATFORM_VALUES) --value "fast_libs=$(FAST_LIBS)"

$(BUILD)/%/route.stamp: $(BUILD)/%/cts.odb FORCE
	@$(STAMP) $@ $< flow/$*/route.tcl flow/$*/settings.tcl $(FLOW_COMMON) flow/common/report.tcl flow/common/repair.tcl \
		constraints/$*.func.sdc $(PLATFORM_VALUES) --value "fast_libs=$(FAST_LIBS)"

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	@echo "== floorplan of $*"
	@$(call layout,$*,floorplan,$(@D))

$(BUILD)/%/pdn.odb: $(BUILD)/%/pdn.stamp
	@echo "== power grid of $*"
	@$(call layout,$*,pdn,$(@D))

$(BUILD)/%/placed.odb: $(BUILD)/%/placed.stamp
	@echo "== placement of $*"
	@$(call layout,$*,place,$(@D))

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.stamp
	@echo "== clock tree of $*"
	@$(call layout,$*,cts,$(@D))

$(BUILD)/%/final.odb: $(BUILD)/%/route.stamp
	@echo "== routing of $*"
	@$(call layout,$*,route,$(@D))

# The routing stage writes the DEF just after the database
$(BUILD)/%/final.def: $(BUILD)/%/final.odb ;

# Stream the routed layout with the cells' own layouts
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/%/final.gds: $(BUILD)/%/final.def scripts/merge_gds.py
	@echo "== GDS of $*"
	$(PYTHON) scripts/merge_gds.py --def $< --top $* --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --gds $(CELL_GDS) --allow-empty 'fakeram7_.*' \
		--output $@

# Abstract of the routed partition for the top: a LEF, and Liberty written
# in one session for each corner
PARTITION_DIR = $(BUILD)/$(PARTITION)
ABSTRACT_CORNERS = slow fast typical
ABSTRACT = $(PARTITION_DIR)/$(PARTITION).lef \
	$(foreach corner,$(ABSTRACT_CORNERS),$(PARTITION_DIR)/$(PARTITION)_$(corner).lib)
abstract: $(ABSTRACT)

$(PARTITION_DIR)/abstract.stamp: $(PARTITION_DIR)/final.odb FORCE
	@$(STAMP) $@ $< flow/$(PARTITION)/abstract.tcl flow/common/abstract.tcl flow/$(PARTITION)/settings.tcl $(FLOW_COMMON) \
		constraints/$(PARTITION).func.sdc $(PLATFORM_VALUES) \
		--value "fast_libs=$(FAST_LIBS)" --value "typical_libs=$(TYPICAL_LIBS)"

$(ABSTRACT) &: $(PARTITION_DIR)/abstract.stamp
	@echo "== abstract of $(PARTITION)"
	@$(foreach corner,$(ABSTRACT_CORNERS),CORNER=$(corner) \
		$(call layout,$(PARTITION),abstract,$(PARTITION_DIR),_$(corner)) &&) true

# Picture of the placed partition, cut to a few colours to keep it small
PICTURE_WIDTH = 800
picture: doc/images/$(PARTITION)_placed.png
doc/images/%_placed.png: $(BUILD)/%/placed.odb
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$*/placed.def PICTURE_FILE=$(BUILD)/$*/placed.png \
		PICTURE_WIDTH=$(PICTURE_WIDTH) openroad -no_splash -exit flow/common/picture.tcl \
		> $(BUILD)/$*/picture.log 2>&1 || { tail -20 $(BUILD)/$*/picture.log; exit 1; }
	convert $(BUILD)/$*/placed.png -colors 8 $@
	@ls -l $@

# Picture of the routed partition with its wires
picture-routed: doc/images/$(PARTITION)_routed.png
doc/images/%_routed.png: $(BUILD)/%/final.def
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$(BUILD)/$*/routed.png PICTURE_WIRES=1 \
		PICTURE_WIDTH=$(PICTURE_WIDTH) openroad -no_splash -exit flow/common/picture.tcl \
		> $(BUILD)/$*/picture_routed.log 2>&1 || { tail -20 $(BUILD)/$*/picture_routed.log; exit 1; }
	convert $(BUILD)/$*/routed.png -colors 16 $@
	@ls -l $@

# Floorplan and scan targets of a placed level. The top reads the
# partition's LEF for the size of its instances.
FLOORPLAN_LEFS_taurage_lds = $(PARTITION_LEF)
check-floorplan: check-floorplan-$(PARTITION)
check-floorplan-%: $(BUILD)/%/placed.odb
	$(PYTHON) scripts/check_floorplan.py --level $* --settings flow/$*/settings.tcl \
		--report $(BUILD)/$*/floorplan.rpt --chains $(BUILD)/$*/scan_chains.rpt \
		--lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(FLOORPLAN_LEFS_$*) --def $(BUILD)/$*/placed.def

# Early sign-off of the placed partition's constraints and taps
early: early-$(PARTITION)
early-%: $(BUILD)/%/placed.odb
	signoff run signoff/$*.toml --early $(BUILD)/$*/placed.def

clean:
	rm -rf $(BUILD)/lds_bank_group $(BUILD)/taurage_lds

FORCE:

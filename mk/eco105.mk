# Bank group 1.05 GHz ECO

# Rules here must not take the default goal of the file that includes this one
eco105_previous_goal := $(.DEFAULT_GOAL)

ECO105_ROOT = $(BUILD)/eco105
ECO105_BUILD = $(ECO105_ROOT)/lds_bank_group
ECO105_START = $(BUILD)/lds_bank_group/final.odb

# Constraints of the 1.05 GHz revision, patched from the frozen ones
$(ECO105_BUILD)/lds_bank_group.func.sdc: constraints/lds_bank_group.func.sdc eco/lds_bank_group.func.sdc.patch
	@mkdir -p $(@D)
	patch -s -o - $< eco/lds_bank_group.func.sdc.patch > $@

$(ECO105_BUILD)/eco105.stamp: $(ECO105_START) $(ECO105_BUILD)/lds_bank_group.func.sdc FORCE
	@$(STAMP) $@ $(ECO105_START) $(ECO105_BUILD)/lds_bank_group.func.sdc flow/lds_bank_group/eco105.tcl \
		flow/lds_bank_group/settings.tcl $(FLOW_COMMON) flow/common/report.tcl flow/common/repair.tcl \
		$(PLATFORM_VALUES) --value "fast_libs=$(FAST_LIBS)"

$(ECO105_BUILD)/final.odb: $(ECO105_BUILD)/eco105.stamp
	@echo "== 1.05 GHz ECO of lds_bank_group"
	@ECO_START=$(ECO105_START) $(call layout,lds_bank_group,eco105,$(@D))

$(ECO105_BUILD)/final.def $(ECO105_BUILD)/final.v: $(ECO105_BUILD)/final.odb ;

# Stream the GDS with the rule of the frozen flow, run with the ECO's folder
# as the build folder. The DEF is taken as made, so that this call does not
# start the 1.01 GHz stages there.
$(ECO105_BUILD)/final.gds: $(ECO105_BUILD)/final.def scripts/merge_gds.py
	@$(MAKE) --no-print-directory BUILD=$(ECO105_ROOT) -o $< $@

.PHONY: eco105-lds_bank_group eco105-equivalence
eco105-lds_bank_group: $(ECO105_BUILD)/final.gds

# Prove the ECO netlist equal to the frozen RTL
eco105-equivalence: $(ECO105_BUILD)/final.v
	@$(MAKE) --no-print-directory equivalence-lds_bank_group \
		LAST_NETLIST_lds_bank_group=$< EQUIV_OUT=$(ECO105_ROOT)/equiv

# Views of the revision's partition for the top: a LEF, and Liberty written
# from the patched constraints in one session for each corner
ECO105_CORNERS = slow fast typical
ECO105_VIEWS = $(ECO105_BUILD)/lds_bank_group.lef \
	$(foreach corner,$(ECO105_CORNERS),$(ECO105_BUILD)/lds_bank_group_$(corner).lib)

$(ECO105_BUILD)/abstract.stamp: $(ECO105_BUILD)/final.odb $(ECO105_BUILD)/lds_bank_group.func.sdc FORCE
	@$(STAMP) $@ $< $(ECO105_BUILD)/lds_bank_group.func.sdc flow/lds_bank_group/eco105_abstract.tcl \
		flow/common/abstract.tcl flow/lds_bank_group/settings.tcl $(FLOW_COMMON) $(PLATFORM_VALUES) \
		--value "fast_libs=$(FAST_LIBS)" --value "typical_libs=$(TYPICAL_LIBS)"

$(ECO105_VIEWS) &: $(ECO105_BUILD)/abstract.stamp
	@echo "== 1.05 GHz abstract of lds_bank_group"
	@$(foreach corner,$(ECO105_CORNERS),CORNER=$(corner) \
		$(call layout,lds_bank_group,eco105_abstract,$(@D),_$(corner)) &&) true

.PHONY: eco105-abstract
eco105-abstract: $(ECO105_VIEWS)

# Judge the revision in make signoff after the 1.01 GHz levels, and hand it
# over in a folder of its own
REVISIONS += lds_bank_group.eco105
FINAL_TARGETS_lds_bank_group.eco105 = eco105-lds_bank_group eco105-abstract

# Top 1.05 GHz ECO on the top's 1.01 GHz final layout
ECO105_TOP = $(ECO105_ROOT)/taurage_lds
ECO105_TOP_START = $(BUILD)/taurage_lds/final.odb

$(ECO105_TOP)/taurage_lds.func.sdc: constraints/taurage_lds.func.sdc eco/taurage_lds.func.sdc.patch
	@mkdir -p $(@D)
	patch -s -o - $< eco/taurage_lds.func.sdc.patch > $@

# The top's ECO reads the revision's partition views with the cell
# libraries, privately, as the top's own stages do
$(ECO105_TOP)/%: private SLOW_LIBS := $(SLOW_LIBS) $(ECO105_BUILD)/lds_bank_group_slow.lib
$(ECO105_TOP)/%: private FAST_LIBS := $(FAST_LIBS) $(ECO105_BUILD)/lds_bank_group_fast.lib
$(ECO105_TOP)/%: private TYPICAL_LIBS := $(TYPICAL_LIBS) $(ECO105_BUILD)/lds_bank_group_typical.lib

$(ECO105_TOP)/eco105.stamp: $(ECO105_TOP_START) $(ECO105_TOP)/taurage_lds.func.sdc $(ECO105_VIEWS) FORCE
	@$(STAMP) $@ $(ECO105_TOP_START) $(ECO105_TOP)/taurage_lds.func.sdc $(ECO105_VIEWS) \
		flow/taurage_lds/eco105.tcl flow/taurage_lds/eco_steps.tcl $(TOP_FLOW) flow/common/report.tcl \
		flow/common/repair.tcl flow/common/hooks.tcl $(ROUTE_HOOKS) $(ECO_HOOKS) $(PLATFORM_VALUES) $(ROUTE_HOOK_VALUES) \
		--value "fast_libs=$(FAST_LIBS)"

$(ECO105_TOP)/final.odb: $(ECO105_TOP)/eco105.stamp
	@echo "== 1.05 GHz ECO of taurage_lds"
	@ECO_START=$(ECO105_TOP_START) PARTITION_LEF=$(ECO105_BUILD)/lds_bank_group.lef \
		$(call layout,taurage_lds,eco105,$(@D))

$(ECO105_TOP)/final.def $(ECO105_TOP)/final.v: $(ECO105_TOP)/final.odb ;

# Stream the GDS with the top's rule, run with the revision's folder as the
# build folder, so that it takes the revision's partition LEF and GDS. The
# DEF and the partition's GDS are taken as made.
$(ECO105_TOP)/final.gds: $(ECO105_TOP)/final.def $(ECO105_BUILD)/final.gds $(ECO105_BUILD)/lds_bank_group.lef \
		scripts/merge_gds.py
	@$(MAKE) --no-print-directory BUILD=$(ECO105_ROOT) -o $< -o $(ECO105_BUILD)/final.gds $@

.PHONY: eco105-taurage_lds eco105-equivalence-taurage_lds
eco105-taurage_lds: $(ECO105_TOP)/final.gds

# Views of the revision's top for chip integration: a LEF, and Liberty
# written from the patched constraints in one session for each corner, with
# the partitions timed by the revision's partition views of that corner
ECO105_TOP_VIEWS = $(ECO105_TOP)/taurage_lds.lef \
	$(foreach corner,$(ECO105_CORNERS),$(ECO105_TOP)/taurage_lds_$(corner).lib)

$(ECO105_TOP)/abstract.stamp: $(ECO105_TOP)/final.odb $(ECO105_TOP)/taurage_lds.func.sdc $(ECO105_VIEWS) FORCE
	@$(STAMP) $@ $< $(ECO105_TOP)/taurage_lds.func.sdc $(ECO105_VIEWS) flow/taurage_lds/eco105_abstract.tcl \
		flow/common/abstract.tcl $(TOP_FLOW) $(PLATFORM_VALUES) \
		--value "fast_libs=$(FAST_LIBS)" --value "typical_libs=$(TYPICAL_LIBS)"

$(ECO105_TOP_VIEWS) &: $(ECO105_TOP)/abstract.stamp
	@echo "== 1.05 GHz abstract of taurage_lds"
	@$(foreach corner,$(ECO105_CORNERS),CORNER=$(corner) PARTITION_LEF=$(ECO105_BUILD)/lds_bank_group.lef \
		$(call layout,taurage_lds,eco105_abstract,$(@D),_$(corner)) &&) true

.PHONY: eco105-abstract-taurage_lds
eco105-abstract-taurage_lds: $(ECO105_TOP_VIEWS)

REVISIONS += taurage_lds.eco105
FINAL_TARGETS_taurage_lds.eco105 = eco105-taurage_lds eco105-abstract-taurage_lds

# Prove the top's ECO netlist equal to the frozen RTL
eco105-equivalence-taurage_lds: $(ECO105_TOP)/final.v
	@$(MAKE) --no-print-directory equivalence-taurage_lds \
		LAST_NETLIST_taurage_lds=$< EQUIV_OUT=$(ECO105_ROOT)/equiv

# Hand-off views of the revision, from its own folders. The shift mode's
# constraints are the frozen ones, which the revision does not patch.
HANDOFF_VIEWS_lds_bank_group.eco105 = $(call level_views,lds_bank_group,$(ECO105_BUILD),$(ECO105_BUILD)/final.v, \
	$(ECO105_BUILD)/lds_bank_group.func.sdc)
HANDOFF_VIEWS_taurage_lds.eco105 = $(call level_views,taurage_lds,$(ECO105_TOP),$(ECO105_TOP)/final.v, \
	$(ECO105_TOP)/taurage_lds.func.sdc)
HANDOFF_DEF_lds_bank_group.eco105 = $(ECO105_BUILD)/final.def
HANDOFF_DEF_taurage_lds.eco105 = $(ECO105_TOP)/final.def
HANDOFF_TITLE_eco105 = 1.05 GHz ECO revision
HANDOFF_MENTION_eco105 = 1.05 GHz

# Flat timing of the revision, its top with each partition copy annotated
.PHONY: eco105-flat-timing
eco105-flat-timing: $(ECO105_TOP)/final.v $(ECO105_BUILD)/final.v $(ECO105_TOP)/taurage_lds.func.sdc
	@$(MAKE) --no-print-directory check-flat-timing CHECK_OUT=$(ECO105_ROOT)/checks \
		FLAT_TOP_NETLIST=$(ECO105_TOP)/final.v FLAT_TOP_SPEF=$(ECO105_TOP)/final.spef \
		FLAT_PARTITION_NETLIST=$(ECO105_BUILD)/final.v FLAT_PARTITION_SPEF=$(ECO105_BUILD)/final.spef \
		FLAT_SDC=$(ECO105_TOP)/taurage_lds.func.sdc

.DEFAULT_GOAL := $(eco105_previous_goal)

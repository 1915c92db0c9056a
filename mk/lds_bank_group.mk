# Bank group routing and ECO

# Rules here must not take the default goal of the file that includes this one
bank_group_previous_goal := $(.DEFAULT_GOAL)

BANK_GROUP_BUILD = $(BUILD)/lds_bank_group

# The routing stage leaves routed.odb. The ECO stage repairs the last misses
# on it, fills the rows and writes final.odb, final.def and final.v, so this
# rule for final.odb takes the place of the pattern rule of the routing stage.
$(BANK_GROUP_BUILD)/routed.odb: $(BANK_GROUP_BUILD)/route.stamp
	@echo "== routing of lds_bank_group"
	@$(call layout,lds_bank_group,route,$(@D))

$(BANK_GROUP_BUILD)/eco.stamp: $(BANK_GROUP_BUILD)/routed.odb FORCE
	@$(STAMP) $@ $< flow/lds_bank_group/eco.tcl flow/lds_bank_group/settings.tcl $(FLOW_COMMON) \
		flow/common/report.tcl flow/common/repair.tcl constraints/lds_bank_group.func.sdc \
		$(PLATFORM_VALUES) --value "fast_libs=$(FAST_LIBS)"

$(BANK_GROUP_BUILD)/final.odb: $(BANK_GROUP_BUILD)/eco.stamp
	@echo "== ECO of lds_bank_group"
	@$(call layout,lds_bank_group,eco,$(@D))

.PHONY: eco-lds_bank_group
eco-lds_bank_group: $(BANK_GROUP_BUILD)/final.odb

.DEFAULT_GOAL := $(bank_group_previous_goal)

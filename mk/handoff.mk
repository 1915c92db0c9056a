# Sign-off and hand-off

# Rules here must not take the default goal of the file that includes this one
handoff_previous_goal := $(.DEFAULT_GOAL)

# Stages that take each level to its final layout. A later stage of a level,
# such as the partition ECO, adds its target here.
FINAL_TARGETS_lds_bank_group ?= route-lds_bank_group abstract
FINAL_TARGETS_taurage_lds ?= route-taurage_lds abstract-taurage_lds
FINAL_TARGETS = $(foreach level,$(LEVELS),$(FINAL_TARGETS_$(level)))
SIGNOFF_JOBS ?= 4

# Configurations that make signoff judges: each level's, then those of the
# later revisions, which their own make files list with their build target
SIGNOFF_CONFIGS = $(LEVELS) $(SIGNOFF_REVISIONS)

.PHONY: signoff handoff

# Whole sign-off from a clean build. Every level is built and judged, and the
# own checks run, before the verdicts are summed up, so that one run lists
# every miss. The configurations name files under build/, so BUILD must be
# build.
signoff:
	@test "$(BUILD)" = build || { echo "FAIL sign-off reads build/, so BUILD must be build"; exit 1; }
	@test -z "$$(git status --porcelain --untracked-files=no)" || \
		{ git status --short --untracked-files=no; echo "FAIL sign-off needs a clean checkout"; exit 1; }
	@echo "== sign-off of commit $$(git rev-parse --short HEAD)"
	@$(MAKE) --no-print-directory clean
	@failed=""; \
	for level in $(SIGNOFF_CONFIGS); do \
		$(MAKE) --no-print-directory signoff-$$level || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory -k checks || failed="$$failed checks"; \
	echo "== sign-off summary"; \
	for level in $(SIGNOFF_CONFIGS); do \
		printf '%s: %s\n' $$level "$$(tail -1 $(BUILD)/signoff-$$level.log 2>/dev/null || echo 'no verdict')"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF MISSED:$$failed"; exit 1; fi; \
	echo "SIGN-OFF PASS at every level, own checks passed"

# Build one level to its final layout and judge it. Only SIGNOFF PASS passes.
signoff-%: FORCE
	@echo "== build of $* for sign-off"
	@$(MAKE) --no-print-directory $(FINAL_TARGETS_$*)
	@echo "== sign-off run of $*"
	@signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) > $(BUILD)/signoff-$*.log 2>&1; \
		cat $(BUILD)/signoff-$*.log; tail -1 $(BUILD)/signoff-$*.log | grep -q '^SIGNOFF PASS'

# Hand-off views of each level, for chip integration
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = slow fast typical
handoff_views = $(HANDOFF_GDS_$(1)) $(HANDOFF_LEF_$(1)) $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) \
	$(LAST_NETLIST_$(1)) $(HANDOFF_SPEF_$(1)) constraints/$(1).func.sdc constraints/$(1).shift.sdc
HANDOFF_GDS_lds_bank_group ?= $(BUILD)/lds_bank_group/final.gds
HANDOFF_GDS_taurage_lds ?= $(BUILD)/taurage_lds/final.gds
HANDOFF_LEF_lds_bank_group ?= $(BUILD)/lds_bank_group/lds_bank_group.lef
HANDOFF_LEF_taurage_lds ?= $(BUILD)/taurage_lds/taurage_lds.lef
HANDOFF_SPEF_lds_bank_group ?= $(BUILD)/lds_bank_group/final.spef
HANDOFF_SPEF_taurage_lds ?= $(BUILD)/taurage_lds/final.spef
HANDOFF_DEF_lds_bank_group ?= $(BUILD)/lds_bank_group/final.def
HANDOFF_DEF_taurage_lds ?= $(BUILD)/taurage_lds/final.def

# Build what can be built, then collect, so that every missing view is listed
handoff:
	@echo "== views for hand-off"
	@$(MAKE) --no-print-directory -k $(FINAL_TARGETS) || echo "handoff: some views could not be built"
	@echo "== hand-off into $(HANDOFF)"
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@failed=""; \
	$(foreach level,$(LEVELS),$(PYTHON) scripts/handoff.py level --level $(level) --out $(HANDOFF) \
		--pins-def $(HANDOFF_DEF_$(level)) $(foreach view,$(call handoff_views,$(level)),--view $(call view_kind,$(view))=$(view)) \
		|| failed="$$failed $(level)";) \
	$(PYTHON) scripts/handoff.py readme --readme README.rst --out $(HANDOFF) \
		--section Status --section "Targets against results" || failed="$$failed readme"; \
	if [ -n "$$failed" ]; then echo "FAIL hand-off incomplete:$$failed"; exit 1; fi; \
	echo "hand-off complete in $(HANDOFF)"

# Kind of a view, by its file name
view_kind = $(strip $(if $(filter %.gds,$(1)),gds,$(if $(filter %.lef,$(1)),lef,$(if $(filter %.lib,$(1)),liberty, \
	$(if $(filter %.v,$(1)),netlist,$(if $(filter %.spef,$(1)),spef,$(if $(filter %.sdc,$(1)),sdc,view)))))))

.DEFAULT_GOAL := $(handoff_previous_goal)

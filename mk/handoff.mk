# Sign-off and hand-off

# Rules here must not take the default goal of the file that includes this one
handoff_previous_goal := $(.DEFAULT_GOAL)

# Each level, then each later revision of a level as LEVEL.REVISION, which
# its own make file lists with its build targets and hand-off views. Make
# signoff judges each with signoff/NAME.toml, and make handoff collects each.
VIEW_SETS = $(LEVELS) $(REVISIONS)

# Stages that take each level to its final layout and abstract. A later
# stage of a level, such as the partition ECO, adds its target here.
FINAL_TARGETS_lds_bank_group ?= route-lds_bank_group abstract
FINAL_TARGETS_taurage_lds ?= route-taurage_lds abstract-taurage_lds
FINAL_TARGETS = $(foreach set,$(VIEW_SETS),$(FINAL_TARGETS_$(set)))
SIGNOFF_JOBS ?= 4

.PHONY: signoff handoff handoff-collect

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
	for level in $(VIEW_SETS); do \
		$(MAKE) --no-print-directory signoff-$$level || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory -k checks || failed="$$failed checks"; \
	echo "== sign-off summary"; \
	for level in $(VIEW_SETS); do \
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

# Views of level $(1) whose layout and abstract are in folder $(2), with
# netlist $(3) and functional constraints $(4)
HANDOFF_CORNERS = slow fast typical
level_views = $(2)/final.gds $(2)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).lib) \
	$(3) $(2)/final.spef $(4) constraints/$(1).shift.sdc
HANDOFF_VIEWS_lds_bank_group ?= $(call level_views,lds_bank_group,$(BUILD)/lds_bank_group, \
	$(LAST_NETLIST_lds_bank_group),constraints/lds_bank_group.func.sdc)
HANDOFF_VIEWS_taurage_lds ?= $(call level_views,taurage_lds,$(BUILD)/taurage_lds, \
	$(LAST_NETLIST_taurage_lds),constraints/taurage_lds.func.sdc)
HANDOFF_DEF_lds_bank_group ?= $(BUILD)/lds_bank_group/final.def
HANDOFF_DEF_taurage_lds ?= $(BUILD)/taurage_lds/final.def

# The base's sets go into build/handoff/LEVEL, a revision's into
# build/handoff/REVISION/LEVEL with its own README excerpt
HANDOFF = $(BUILD)/handoff
set_level = $(firstword $(subst ., ,$(1)))
set_revision = $(word 2,$(subst ., ,$(1)))
HANDOFF_REVISIONS = $(sort $(foreach set,$(REVISIONS),$(call set_revision,$(set))))
HANDOFF_README = $(PYTHON) scripts/handoff.py readme --readme README.rst \
	--section Status --section "Targets against results"

# Build what can be built, then collect, so that every missing view is listed
handoff:
	@echo "== views for hand-off"
	@$(MAKE) --no-print-directory -k $(FINAL_TARGETS) || echo "handoff: some views could not be built"
	@$(MAKE) --no-print-directory handoff-collect

# Collect the views as they are built
handoff-collect:
	@echo "== hand-off into $(HANDOFF)"
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@failed=""; \
	$(foreach set,$(VIEW_SETS),$(PYTHON) scripts/handoff.py level --level $(call set_level,$(set)) \
		$(addprefix --revision ,$(call set_revision,$(set))) --out $(HANDOFF) --pins-def $(HANDOFF_DEF_$(set)) \
		$(foreach view,$(HANDOFF_VIEWS_$(set)),--view $(call view_kind,$(view))=$(view)) \
		|| failed="$$failed $(set)";) \
	$(HANDOFF_README) --out $(HANDOFF) || failed="$$failed readme"; \
	$(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_README) --out $(HANDOFF)/$(revision) \
		--title "$(HANDOFF_TITLE_$(revision))" --mention "$(HANDOFF_MENTION_$(revision))" \
		|| failed="$$failed readme.$(revision)";) \
	if [ -n "$$failed" ]; then echo "FAIL hand-off incomplete:$$failed"; exit 1; fi; \
	echo "hand-off complete in $(HANDOFF)"

# Kind of a view, by its file name
view_kind = $(strip $(if $(filter %.gds,$(1)),gds,$(if $(filter %.lef,$(1)),lef,$(if $(filter %.lib,$(1)),liberty, \
	$(if $(filter %.v,$(1)),netlist,$(if $(filter %.spef,$(1)),spef,$(if $(filter %.sdc,$(1)),sdc,view)))))))

.DEFAULT_GOAL := $(handoff_previous_goal)

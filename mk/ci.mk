# Continuous integration

CI_OUT = $(BUILD)/ci
CI_LEVELS = lds_bank_group taurage_lds
# Coverage is judged in CI since RTL freeze
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
UNIT_BENCHES = alu group top scan

# CI takes the top through detailed routing, or to placement alone with
# CI_TOP_ROUTE=no
CI_TOP_ROUTE ?= yes
CI_TOP_TARGETS = $(if $(filter yes,$(CI_TOP_ROUTE)),route-taurage_lds,place-taurage_lds)
CI_ROUTED_LEVELS = $(PARTITION) $(if $(filter yes,$(CI_TOP_ROUTE)),taurage_lds)

# Hold is gated only once the top has its clock tree
CI_TOP_STAGE = $(if $(filter yes,$(CI_TOP_ROUTE)),eco,place)
comma = ,
CI_TOP_CHECKS = $(if $(filter yes,$(CI_TOP_ROUTE)),setup$(comma)hold,setup)
CI_LAYOUT_CHECKS = placement,macros,grid,routing
CI_SIGNOFF_JOBS ?= 4
CI_FUNCTION_JOBS ?= 3

CI_TOP_SIGNOFF_JOBS ?= 8
CI_LOGS = $(CI_OUT)/logs
LANES = $(PYTHON) scripts/run_lanes.py

.PHONY: ci ci-functions ci-layout ci-partition ci-top ci-model ci-units ci-function

# CI runs in lanes side by side, each into a log of its own under
# $(CI_LOGS), so that only the flow and the top's checks lie on its longest
# path:
#   functions  the reference model, the unit testbenches and the function
#              checks of both levels
#   layout     the partition's flow, and then two lanes:
#              partition  its slack gate, routing checks, equivalence and
#                         early sign-off
#              top        its flow, floorplan check and slack gate, and then
#                         its routing checks, equivalence and early sign-off
#                         side by side
# The first lane that fails stops the others. Threads: six for the flow,
# CI_FUNCTION_JOBS for the function checks, CI_SIGNOFF_JOBS and four for the
# partition's checks, CI_TOP_SIGNOFF_JOBS and four for the top's.
ci:
	@$(LANES) --logs $(CI_LOGS)/ci \
		functions='$(MAKE) --no-print-directory ci-functions' \
		layout='$(MAKE) --no-print-directory ci-layout'
	@echo "== CI passed"
	@echo "CI: 2 lanes passed, 0 failed"

ci-functions: ci-model ci-units ci-function

ci-layout:
	$(MAKE) --no-print-directory route-$(PARTITION) abstract check-floorplan-$(PARTITION)
	@$(LANES) --logs $(CI_LOGS)/layout \
		partition='$(MAKE) --no-print-directory ci-partition' \
		top='$(MAKE) --no-print-directory ci-top'

ci-partition:
	$(PYTHON) scripts/check_slack.py --level $(PARTITION) --stage eco --checks setup,hold \
		--report $(BUILD)/$(PARTITION)/eco_wns.rpt
	@$(MAKE) --no-print-directory ci-route-check-$(PARTITION)
	@$(MAKE) --no-print-directory equivalence-$(PARTITION)
	@$(MAKE) --no-print-directory ci-early-$(PARTITION)

ci-top:
	@$(if $(filter yes,$(CI_TOP_ROUTE)),,echo "== the top's routing is not run (CI_TOP_ROUTE=$(CI_TOP_ROUTE)): taurage_lds stops at placement")
	$(MAKE) --no-print-directory $(CI_TOP_TARGETS)
	$(MAKE) --no-print-directory check-floorplan-taurage_lds
	$(PYTHON) scripts/check_slack.py --level taurage_lds --stage $(CI_TOP_STAGE) --checks $(CI_TOP_CHECKS) \
		--report $(BUILD)/taurage_lds/$(CI_TOP_STAGE)_wns.rpt
	@$(LANES) --logs $(CI_LOGS)/top \
		$(if $(filter yes,$(CI_TOP_ROUTE)),routing='$(MAKE) --no-print-directory ci-route-check-taurage_lds CI_SIGNOFF_JOBS=$(CI_TOP_SIGNOFF_JOBS)') \
		equivalence='$(MAKE) --no-print-directory equivalence-taurage_lds $(if $(filter yes,$(CI_TOP_ROUTE)),,LAST_NETLIST_taurage_lds=$(BUILD)/taurage_lds/placed.def)' \
		early='$(MAKE) --no-print-directory ci-early-taurage_lds'
	@$(if $(filter yes,$(CI_TOP_ROUTE)),,echo "== taurage_lds is not routed in this run, so its routing checks are not run")

# Reference model tests
ci-model:
	@echo "== reference model tests"
	$(PYTHON) -m pytest model tests/ci -q

# Unit testbenches
ci-units:
	@for bench in $(UNIT_BENCHES); do \
		echo "== unit testbench $$bench"; \
		WORK=$(CI_OUT)/unit/$$bench bash tests/unit/$$bench/run.sh || exit 1; \
	done

# Function checks of the sign-off command at each level
ci-function:
	@for level in $(CI_LEVELS); do \
		echo "== sign-off $(CI_FUNCTION_CHECKS) of $$level"; \
		signoff run signoff/$$level.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_JOBS) --out $(CI_OUT)/$$level-function || exit 1; \
	done

# Router violations at the end of a level's flow, and the sign-off command's
# placement, macro, supply and routing checks on its routed layout. The
# partition's ECO stops on any violation it leaves, and the top's ECO checks
# the whole layout again.
DRC_REPORT_lds_bank_group = route_drc.rpt
DRC_REPORT_taurage_lds = eco_drc.rpt

ci-route-check-%:
	@report=$(BUILD)/$*/$(DRC_REPORT_$*); \
	test -f $$report || { echo "FAIL $*: no router violation report $$report"; exit 1; }; \
	count=$$(grep -c '^\s*violation type' $$report || true); \
	key=flow_route_drc_$*; \
	listed=$$(grep -c "^$$key\s" signoff/pending || true); \
	if [ "$$count" -gt 0 ] && [ "$$listed" -gt 0 ]; then \
		echo "$* router violations: $$count, open, listed in pending as $$key"; \
	elif [ "$$count" -gt 0 ]; then \
		echo "FAIL $* router violations: $$count, not listed in pending as $$key"; exit 1; \
	elif [ "$$listed" -gt 0 ]; then \
		echo "FAIL $* router violations: 0, but $$key is listed in pending: remove the row"; exit 1; \
	else \
		echo "$* router violations: 0"; \
	fi
	@echo "== sign-off $(CI_LAYOUT_CHECKS) of routed $*"
	signoff run signoff/$*.toml --only $(CI_LAYOUT_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(CI_OUT)/$*-layout

# Constraints and taps on a placed layout
ci-early-%:
	@echo "== early sign-off of $*"
	signoff run signoff/$*.toml --early $(BUILD)/$*/placed.def --out $(CI_OUT)/$*-early

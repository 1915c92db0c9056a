# Continuous integration

CI_OUT = $(BUILD)/ci
CI_LEVELS = lds_bank_group taurage_lds
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants
UNIT_BENCHES = alu group top scan

.PHONY: ci ci-model ci-units ci-function ci-flow ci-early

ci: ci-model ci-units ci-function ci-flow ci-early
	@echo "== CI passed"

# Reference model tests
ci-model:
	@echo "== reference model tests"
	$(PYTHON) -m pytest model -q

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
		signoff run signoff/$$level.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/$$level-function || exit 1; \
	done

# Layout flow at full size, as far as each level goes
# The partition is routed to GDS; the top stops at placement until its clock
# tree and routing exist. Each level's slack is gated at its last stage.
ci-flow:
	@echo "== layout flow"
	$(MAKE) route-lds_bank_group abstract check-floorplan place-taurage_lds
	$(PYTHON) scripts/check_slack.py --level lds_bank_group --stage route --checks setup,hold \
		--report $(BUILD)/lds_bank_group/route_wns.rpt
	$(PYTHON) scripts/check_slack.py --level taurage_lds --stage place --checks setup \
		--report $(BUILD)/taurage_lds/place_wns.rpt

# Constraints and taps on each placed layout
ci-early:
	@for level in $(CI_LEVELS); do \
		echo "== early sign-off of $$level"; \
		signoff run signoff/$$level.toml --early $(BUILD)/$$level/placed.def --out $(CI_OUT)/$$level-early || exit 1; \
	done

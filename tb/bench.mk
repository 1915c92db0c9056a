# Testbench runs

BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/lds_tb
BENCH_RTL := rtl/lds_pkg.sv $(filter-out rtl/lds_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES := $(BENCH_RTL) $(sort $(wildcard tb/models/*.sv)) tb/lds_tb.sv
BENCH_PERIOD := 0.990
BENCH_RUNS := designs/taurage_lds.json

.PHONY: bench bench-one

$(BENCH_BIN): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j 2 --top-module lds_tb --Mdir $(BENCH_DIR)/obj -o lds_tb $(BENCH_SOURCES)

# Run every plusargs entry of the design description and stop on the first failure
bench: $(BENCH_BIN)
	@python3 -c 'import json; [print(p) for p in json.load(open("$(BENCH_RUNS)"))["bench"]["plusargs"]]' > $(BENCH_DIR)/runs.txt
	@failed=0; while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	  echo "bench: $$args"; \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  grep -E '^(ERROR|FIGURE|BENCH)' $(BENCH_DIR)/$$name.log | head -8; \
	  grep -q '^BENCH PASS' $(BENCH_DIR)/$$name.log || failed=1; \
	done < $(BENCH_DIR)/runs.txt; \
	test $$failed -eq 0

bench-one: $(BENCH_BIN)
	$(BENCH_BIN) $(TEST) +period_ns=$(BENCH_PERIOD)

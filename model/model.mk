# Reference model and protocol models

MODEL_BUILD := build/model
MODEL_NAMES := lds_messages lds_bank_pipeline
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_THREADS := 2

.PHONY: model model-test

# generate and compile each verifier
$(MODEL_BUILD)/%: model/murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $*"
	rumur --threads $(MODEL_THREADS) --output $@.c $<
	$(CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

# run each verifier and print one line per model
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model: checking $$name"; \
	  $(MODEL_BUILD)/$$name --color=never > $$log 2>&1; \
	  code=$$?; \
	  summary=$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $$log); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "$$name: no error, $$summary"; \
	  else \
	    echo "$$name: FAILED (exit $$code), trace in $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# run the reference model tests
model-test:
	python3 -m pytest model -q

# Tool commands

THREADS ?= 6

# Synthesis of level $(1) into folder $(2)
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_RTL="$(RTL_$(1))" SYNTH_BLACKBOX="$(BLACKBOX_$(1))" \
	SYNTH_SDC=constraints/$(1).func.sdc SYNTH_RESET=$(RESET_PORT) SYNTH_AIM=$(SYNTH_AIM_$(1)) SIGNOFF_DIR=$(SIGNOFF_DIR) \
	gatesyn --run-record $(2)/synth.record.json tools/synth.tcl 2>&1 | tee $(2)/synth.log; \
	test $${PIPESTATUS[0]} -eq 0

# Layout stage $(2) of level $(1) in folder $(3), logged with suffix $(4)
layout = LEVEL=$(1) BUILD_DIR=$(3) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" TYPICAL_LIBS="$(TYPICAL_LIBS)" \
	laypnr -threads $(THREADS) -no_splash -exit -log $(3)/$(2)$(4).log flow/$(1)/$(2).tcl

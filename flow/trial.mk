# ============================================================================
# trial.mk   Trial synthesis of one unit alone
# ============================================================================

.PHONY: trial-synth

TRIAL_TOP    ?= transform_array
TRIAL_CLOCK  ?= clk
TRIAL_LEVELS ?=
TRIAL_LIMIT  ?=
TRIAL_OUT     = $(IMPL)/trial/$(TRIAL_TOP)/$(if $(TRIAL_LEVELS),levels,flat)

# TRIAL_LEVELS=all keeps every submodule as a level and counts the cells of
# each instance. Modules without registers are folded into their parents
# unless named after the word all, as in
# TRIAL_LEVELS='all booth_multiplier booth_recoder array_round'.
# TRIAL_LIMIT fails the run where the standard cells exceed it.
trial-synth: $(KIT)/kit.tcl
	@test -n "$(RTL_FILES)" || (echo "trial-synth: $(DESIGN) lists no RTL files" >&2; exit 1)
	rm -rf $(TRIAL_OUT)
	mkdir -p $(TRIAL_OUT)
	printf '%s\n' $(RTL_FILES) > $(TRIAL_OUT)/files.f
	TRIAL_CLOCK=$(TRIAL_CLOCK) SYNTH_LEVELS='$(TRIAL_LEVELS)' SYNTH_THREADS=$(THREADS) \
	    $(SYNTH_RUN) $(TRIAL_TOP) $(TRIAL_OUT)/files.f constraints/trial.sdc $(TRIAL_OUT) \
	    > $(TRIAL_OUT)/synth.log 2>&1 || (tail -30 $(TRIAL_OUT)/synth.log; exit 1)
	python3 scripts/trial_counts.py $(TRIAL_TOP) $(TRIAL_OUT) $(if $(TRIAL_LEVELS),--parts) \
	    $(if $(TRIAL_LIMIT),--limit $(TRIAL_LIMIT)) --macros $(MACRO_CELLS)

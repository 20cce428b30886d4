# ============================================================================
# mutants.mk   Proofs that two array mutants change no output
# ============================================================================

.PHONY: prove-mutants prove-mutants-faults

MUTANTS_DIR     := build/mutants
MUTANTS_TIMEOUT := 1800
MUTANTS_RTL     := $(shell grep -v -e '^//' -e '^[[:space:]]*$$' -e '^tests/' tests/unit/array/files.f)

# The task of proof.sby for each mutant is pdr, or depth3 or depth6 for
# k-induction. Mutant 108 needs a depth of 5, and 109 at depth 3 takes
# about 11 minutes.
MUTANT_108_TASK ?= pdr
MUTANT_109_TASK ?= pdr

MUTANT_RUN = bash tests/mutants/prove.sh --rtl $(MUTANTS_DIR)/rtl.f --out $(MUTANTS_DIR) \
    --timeout $(MUTANTS_TIMEOUT)

# ============================================================================
# Signals left apart
# ============================================================================

# Signals that the mutation changes by design are not matched between the
# two designs. Their readers are compared instead, and the outputs always.
MUTANT_108_APART := mid_valid prod_valid acc_valid pipe_busy
MUTANT_109_APART := sel_offset u_control.sel_offset mid_offset prod_start \
                    u_offset_probe.sel_offset u_offset_probe.mid_offset u_offset_probe.prod_start

# The products and the 4-point results reach the accumulators alike in both
# designs, so they are left free to keep the datapath out of the proof.
MUTANT_109_FREE := product[0] u_point4.core_y

# ============================================================================
# Survivors
# ============================================================================

# 108 holds the middle valid bit of u_array_v at 0, and 109 loads
# u_array_h's sel_offset in every cycle instead of at a launch. Each is
# proved equal to the original at the ports of transform_array, from a
# reset in the first cycle with every other input free.
prove-mutants:
	@mkdir -p $(MUTANTS_DIR)
	@printf '%s\n' $(MUTANTS_RTL) > $(MUTANTS_DIR)/rtl.f
	$(MUTANT_RUN) --task $(MUTANT_108_TASK) --name 108 --source rtl/transform_array.sv --line 266 \
	    --old 'mid_valid <= sel_valid;' --new "mid_valid <= 1'b0;" --apart "$(MUTANT_108_APART)"
	$(MUTANT_RUN) --task $(MUTANT_109_TASK) --name 109 --source rtl/array_control.sv --line 734 \
	    --old 'sel_offset <= !inverse;' --new 'end sel_offset <= !inverse; if (launch) begin' \
	    --apart "$(MUTANT_109_APART)" --bind tests/mutants/offset_probe.sv --free "$(MUTANT_109_FREE)"
	@echo "prove-mutants: PASS, mutants 108 and 109 change no output of transform_array"

# ============================================================================
# Faults
# ============================================================================

# Each survivor's set-up on a mutant of a nearby line that the bench kills.
# The proof must end in a counterexample at the point named.
prove-mutants-faults:
	@mkdir -p $(MUTANTS_DIR)
	@printf '%s\n' $(MUTANTS_RTL) > $(MUTANTS_DIR)/rtl.f
	$(MUTANT_RUN) --task $(MUTANT_108_TASK) --name fault_271 --source rtl/transform_array.sv --line 271 \
	    --old 'mid_first <= sel_valid && sel_first;' --new "mid_first <= 1'b0;" \
	    --apart "$(MUTANT_108_APART)" --expect fail --point equal.mid_first
	$(MUTANT_RUN) --task $(MUTANT_109_TASK) --name fault_735 --source rtl/array_control.sv --line 735 \
	    --old 'sel_offset_core <= !inverse || core_pass;' --new "sel_offset_core <= 1'b0;" \
	    --apart "$(MUTANT_109_APART)" --bind tests/mutants/offset_probe.sv --free "$(MUTANT_109_FREE)" \
	    --expect fail --point equal.sel_offset_core
	@echo "prove-mutants-faults: the proof found the difference of each faulty mutant"

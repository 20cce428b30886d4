# ============================================================================
# tests.mk   Bench runs and netlist simulations
# ============================================================================

.PHONY: test check-scan check-scan-faults check-reset check-reset-faults

TEST_DIR     := $(IMPL)/test
SCAN_DIR     := $(IMPL)/scan
RESET_DIR    := $(IMPL)/reset
FINAL        := $(LAYOUT)/final.v
SIM_MODELS   := $(wildcard models/*.sv)
SIM_MACROS   := $(foreach macro,$(MACRO_CELLS),models/$(macro).sv)
SIM_CELLS    := $(SCAN_DIR)/cells/cells.f
SIM_TIMEOUT  := 1800

# ============================================================================
# Testbench on the RTL
# ============================================================================

BENCH_TOP   := $(if $(wildcard $(DESIGN)),$(shell jq -r '.bench.top' $(DESIGN)))
BENCH_FILES := $(if $(wildcard $(DESIGN)),$(shell jq -r '.bench.files[]' $(DESIGN)))
BENCH_INC   := $(if $(wildcard $(DESIGN)),$(shell jq -r '.inc[], .bench.inc[]' $(DESIGN)))
PERIOD_NS   := $(if $(wildcard $(DESIGN)),$(shell jq -r '.clocks[0].period_ns' $(DESIGN)))

# Every run of the design description, each with the first clock's period
# added as the sign-off adds it. A run passes on exit 0 with BENCH PASS as
# its last line. The simulator's standard input is closed, so that it
# cannot read the loop's list of runs.
test:
	@test -n "$(BENCH_TOP)" || (echo "test: $(DESIGN) names no bench" >&2; exit 1)
	rm -rf $(TEST_DIR)
	mkdir -p $(TEST_DIR)
	printf '%s\n' $(addprefix -I,$(BENCH_INC)) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(TEST_DIR)/files.f
	jq -r '.bench.plusargs[]' $(DESIGN) > $(TEST_DIR)/runs.txt
	@status=0; runs=0; \
	while read -r plusargs; do \
	    runs=$$((runs + 1)); \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	    start=$$(date +%s); \
	    timeout $(SIM_TIMEOUT) $(call SIM_RUN,$(TEST_DIR)/files.f,$(BENCH_TOP),1) $$plusargs +period_ns=$(PERIOD_NS) \
	        < /dev/null > $(TEST_DIR)/$$name.log 2>&1; \
	    code=$$?; \
	    last=$$(tail -n 1 $(TEST_DIR)/$$name.log); \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	        printf 'PASS  %-24s %4d s\n' "$$name" $$seconds; \
	    else \
	        printf 'FAIL  %-24s %4d s  exit %d, last line: %s\n' "$$name" $$seconds $$code "$$last"; \
	        status=1; \
	    fi; \
	done < $(TEST_DIR)/runs.txt; \
	test $$runs -gt 0 || { echo "test: $(DESIGN) lists no bench run"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "test: PASS $$runs runs"; else echo "test: FAIL"; fi; \
	exit $$status

# ============================================================================
# Transform array unit tests
# ============================================================================

.PHONY: test-array

ARRAY_DIR     := $(IMPL)/test_array
ARRAY_FILES   ?= tests/unit/array/files.f
ARRAY_BOUNDS  ?= tests/unit/array/release1_cycles.txt
ARRAY_SEED    ?= 1
ARRAY_RUNS    := shapes partial mixed stall reset cycles
ARRAY_TIMEOUT := 300

# Every run of the array bench on the RTL that ARRAY_FILES lists, one file
# a line. A run passes on exit 0 with BENCH PASS as its last line. The
# cycles run writes its table to cycles.txt and holds every shape to
# ARRAY_BOUNDS; an empty ARRAY_BOUNDS only measures. To renew the bounds,
# copy cycles.txt over ARRAY_BOUNDS.
test-array:
	rm -rf $(ARRAY_DIR)
	mkdir -p $(ARRAY_DIR)
	(grep -v -e '^//' -e '^[[:space:]]*$$' $(ARRAY_FILES); \
	 printf '%s\n' tb/tq_model_pkg.sv tests/unit/array/array_tb.sv) > $(ARRAY_DIR)/files.f
	@status=0; \
	for run in $(ARRAY_RUNS); do \
	    start=$$(date +%s); \
	    timeout $(ARRAY_TIMEOUT) $(call SIM_RUN,$(ARRAY_DIR)/files.f,array_tb,$(ARRAY_SEED)) +run=$$run \
	        +cycles_out=$(ARRAY_DIR)/cycles.txt $(if $(ARRAY_BOUNDS),+cycles_bound=$(ARRAY_BOUNDS)) \
	        < /dev/null > $(ARRAY_DIR)/$$run.log 2>&1; \
	    code=$$?; \
	    last=$$(tail -n 1 $(ARRAY_DIR)/$$run.log); \
	    seconds=$$(( $$(date +%s) - start )); \
	    cases=$$(grep -c '^array_tb: PASS' $(ARRAY_DIR)/$$run.log); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	        printf 'PASS  %-8s %4d s  %d cases\n' $$run $$seconds $$cases; \
	    else \
	        printf 'FAIL  %-8s %4d s  exit %d, last line: %s\n' $$run $$seconds $$code "$$last"; \
	        grep '^array_tb: FAIL' $(ARRAY_DIR)/$$run.log; \
	        status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "test-array: PASS $(words $(ARRAY_RUNS)) runs"; else echo "test-array: FAIL"; fi; \
	exit $$status

# ============================================================================
# Array store unit tests
# ============================================================================

.PHONY: test-array-stores

STORES_DIR     := $(IMPL)/test_array_stores
STORES_BENCHES := even_store output_store line_files
STORES_SEED    ?= 1
STORES_TIMEOUT := 300

STORES_FILES_even_store   := rtl/array_even_store.sv
STORES_FILES_output_store := rtl/argon_tq_pkg.sv rtl/array_round.sv rtl/array_output_store.sv
STORES_FILES_line_files   := rtl/argon_tq_pkg.sv rtl/array_fold.sv rtl/array_line_files.sv

# Each store of the release 2 array on its own bench, as the plan's step and
# read order drive it. A bench passes on exit 0 with BENCH PASS as its last
# line.
test-array-stores:
	rm -rf $(STORES_DIR)
	mkdir -p $(STORES_DIR)
	@status=0; \
	for bench in $(STORES_BENCHES); do \
	    case $$bench in \
	        even_store)   files="$(STORES_FILES_even_store)" ;; \
	        output_store) files="$(STORES_FILES_output_store)" ;; \
	        line_files)   files="$(STORES_FILES_line_files)" ;; \
	    esac; \
	    printf '%s\n' $$files tests/unit/array_stores/$${bench}_tb.sv > $(STORES_DIR)/$$bench.f; \
	    start=$$(date +%s); \
	    timeout $(STORES_TIMEOUT) $(call SIM_RUN,$(STORES_DIR)/$$bench.f,$${bench}_tb,$(STORES_SEED)) \
	        < /dev/null > $(STORES_DIR)/$$bench.log 2>&1; \
	    code=$$?; \
	    last=$$(tail -n 1 $(STORES_DIR)/$$bench.log); \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	        printf 'PASS  %-14s %4d s  %s\n' $$bench $$seconds "$$(grep -m 1 ' checks, ' $(STORES_DIR)/$$bench.log)"; \
	    else \
	        printf 'FAIL  %-14s %4d s  exit %d, last line: %s\n' $$bench $$seconds $$code "$$last"; \
	        grep -m 10 -i 'error' $(STORES_DIR)/$$bench.log; \
	        status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "test-array-stores: PASS $(words $(STORES_BENCHES)) benches"; else echo "test-array-stores: FAIL"; fi; \
	exit $$status

# ============================================================================
# Width mix bench
# ============================================================================

.PHONY: test-width-mix

WIDTH_MIX_DIR     := $(IMPL)/test_width_mix
WIDTH_MIX_RTL     ?= $(RTL_FILES)
WIDTH_MIX_FILES   := tb/tq_model_pkg.sv tb/tq_bench_pkg.sv tb/stream_source.sv tb/stream_sink.sv \
                     tb/axi_lite_master.sv tests/extra/width_mix_tb.sv
WIDTH_MIX_RUNS    := +seed=1,+ready=20 +seed=2,+ready=10
WIDTH_MIX_TIMEOUT := 300

# The runs of the width mix bench, as its [[extra_bench]] entry of the
# sign-off lists them, each with the first clock's period added. A run
# passes on exit 0 with BENCH PASS as its last line. WIDTH_MIX_RTL may name
# another copy of the RTL, in the order of the design description.
test-width-mix:
	rm -rf $(WIDTH_MIX_DIR)
	mkdir -p $(WIDTH_MIX_DIR)
	printf '%s\n' $(SIM_MODELS) $(WIDTH_MIX_RTL) $(WIDTH_MIX_FILES) > $(WIDTH_MIX_DIR)/files.f
	@status=0; \
	for run in $(WIDTH_MIX_RUNS); do \
	    plusargs=$$(echo "$$run" | tr ',' ' '); \
	    name=$$(echo "$$run" | tr -d '+'); \
	    start=$$(date +%s); \
	    timeout $(WIDTH_MIX_TIMEOUT) $(call SIM_RUN,$(WIDTH_MIX_DIR)/files.f,width_mix_tb,1) $$plusargs \
	        +period_ns=$(PERIOD_NS) < /dev/null > $(WIDTH_MIX_DIR)/$$name.log 2>&1; \
	    code=$$?; \
	    last=$$(tail -n 1 $(WIDTH_MIX_DIR)/$$name.log); \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	        printf 'PASS  %-18s %4d s  %s\n' "$$name" $$seconds "$$(grep -m 1 'beats checked' $(WIDTH_MIX_DIR)/$$name.log)"; \
	    else \
	        printf 'FAIL  %-18s %4d s  exit %d, last line: %s\n' "$$name" $$seconds $$code "$$last"; \
	        grep -m 5 '^ERROR' $(WIDTH_MIX_DIR)/$$name.log; \
	        status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "test-width-mix: PASS $(words $(WIDTH_MIX_RUNS)) runs"; else echo "test-width-mix: FAIL"; fi; \
	exit $$status

# ============================================================================
# Hang bench
# ============================================================================

.PHONY: test-hangs

HANGS_DIR     := $(IMPL)/test_hangs
HANGS_RTL     ?= $(RTL_FILES)
HANGS_FILES   := tb/tq_model_pkg.sv tb/tq_bench_pkg.sv tb/stream_source.sv tb/stream_sink.sv \
                 tb/axi_lite_master.sv tests/extra/hang_tb.sv
HANGS_RUNS    ?= +test=mode_switch_enc_to_dec +test=mode_switch_dec_to_enc +test=cfg_reset_switch \
                 +test=recon_pause \
                 +test=mode_mix,+seed=1 +test=mode_mix,+seed=2 +test=mode_mix,+seed=3 \
                 +test=sink_cross_wait
HANGS_TIMEOUT := 300

# Each run of the hang bench with the first clock's period added. A run
# passes on exit 0 with BENCH PASS as its last line. HANGS_RTL may name
# another copy of the RTL, in the order of the design description.
test-hangs:
	rm -rf $(HANGS_DIR)
	mkdir -p $(HANGS_DIR)
	printf '%s\n' $(SIM_MODELS) $(HANGS_RTL) $(HANGS_FILES) > $(HANGS_DIR)/files.f
	@status=0; \
	for run in $(HANGS_RUNS); do \
	    plusargs=$$(echo "$$run" | tr ',' ' '); \
	    name=$$(echo "$$run" | tr -d '+' | sed 's/^test=//'); \
	    start=$$(date +%s); \
	    timeout $(HANGS_TIMEOUT) $(call SIM_RUN,$(HANGS_DIR)/files.f,hang_tb,1) $$plusargs \
	        +period_ns=$(PERIOD_NS) < /dev/null > $(HANGS_DIR)/$$name.log 2>&1; \
	    code=$$?; \
	    last=$$(tail -n 1 $(HANGS_DIR)/$$name.log); \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	        printf 'PASS  %-24s %4d s  %s\n' "$$name" $$seconds "$$(grep -m 1 'beats checked' $(HANGS_DIR)/$$name.log)"; \
	    else \
	        printf 'FAIL  %-24s %4d s  exit %d, last line: %s\n' "$$name" $$seconds $$code "$$last"; \
	        grep -m 5 '^ERROR' $(HANGS_DIR)/$$name.log; \
	        status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "test-hangs: PASS $(words $(HANGS_RUNS)) runs"; else echo "test-hangs: FAIL"; fi; \
	exit $$status

# ============================================================================
# Netlist simulation set-up
# ============================================================================

$(SIM_CELLS): tests/scan/cell_models.tcl $(KIT)/kit.tcl
	tclsh tests/scan/cell_models.tcl $(@D)

# $(call netlist_sim,LOG_STEM,NETLIST,BENCH,TOP,PASS_LINE,MORE_ARGUMENTS)
# One shell command, so that a recipe can negate it. A run passes on exit 0
# with PASS_LINE as its last line.
netlist_sim = ( mkdir -p $(dir $(1)) && \
    (cat $(SIM_CELLS); printf '%s\n' $(SIM_MACROS) $(2) $(3)) > $(1).f && \
    start=$$(date +%s) && \
    { timeout $(SIM_TIMEOUT) $(call NETLIST_SIM_RUN,$(1).f,$(4),1) $(6) < /dev/null > $(1).log 2>&1; \
      code=$$?; \
      echo "$(notdir $(1)): $$(( $$(date +%s) - start )) s, exit $$code, last line: $$(tail -n 1 $(1).log)"; \
      test $$code -eq 0 && test "$$(tail -n 1 $(1).log)" = "$(5)"; } )

# ============================================================================
# Scan shift
# ============================================================================

$(SCAN_DIR)/chains.f: $(FINAL) tests/scan/scan_chains.tcl tests/scan/netlist.tcl flow/settings.tcl
	@mkdir -p $(@D)
	tclsh tests/scan/scan_chains.tcl $< $@ > $(SCAN_DIR)/chains.log 2>&1 || (cat $(SCAN_DIR)/chains.log; exit 1)
	cat $(SCAN_DIR)/chains.log

# Every chain as the netlist stitches it, shifted with scan_mode and
# scan_en high
check-scan: $(SCAN_DIR)/chains.f $(SIM_CELLS)
	$(call netlist_sim,$(SCAN_DIR)/shift,$(FINAL),tests/scan/scan_tb.sv,scan_tb,SCAN PASS,-f $(SCAN_DIR)/chains.f) \
	    || (grep "scan_tb" $(SCAN_DIR)/shift.log; exit 1)
	grep "scan_tb: chain" $(SCAN_DIR)/shift.log
	@echo "check-scan: PASS"

# Two breaks of chain 3. The trace must find the exchanged scan inputs, and
# the simulation the flop whose scan enable is tied low, on chain 3 alone.
check-scan-faults: $(FINAL) $(SIM_CELLS)
	@mkdir -p $(SCAN_DIR)/cases
	tclsh tests/cases/break_scan_chain.tcl swap $(FINAL) $(SCAN_DIR)/cases/swap.v
	! tclsh tests/scan/scan_chains.tcl $(SCAN_DIR)/cases/swap.v $(SCAN_DIR)/cases/swap_chains.f \
	    > $(SCAN_DIR)/cases/swap_chains.log 2>&1
	grep -q "FAIL 10 of [0-9]* scan flops are on no chain" $(SCAN_DIR)/cases/swap_chains.log
	tclsh tests/cases/break_scan_chain.tcl enable $(FINAL) $(SCAN_DIR)/cases/enable.v
	tclsh tests/scan/scan_chains.tcl $(SCAN_DIR)/cases/enable.v $(SCAN_DIR)/cases/enable_chains.f \
	    > $(SCAN_DIR)/cases/enable_chains.log 2>&1
	! $(call netlist_sim,$(SCAN_DIR)/cases/enable,$(SCAN_DIR)/cases/enable.v,tests/scan/scan_tb.sv,scan_tb,SCAN PASS,-f $(SCAN_DIR)/cases/enable_chains.f)
	grep -q "scan_tb: chain 3 .* [1-9][0-9]* mismatches" $(SCAN_DIR)/cases/enable.log
	test $$(grep -c "scan_tb: chain .* 0 mismatches" $(SCAN_DIR)/cases/enable.log) -eq 7
	@echo "check-scan-faults: the trace failed on the exchanged inputs, the simulation on chain 3 alone"

# ============================================================================
# Reset from unknown state
# ============================================================================

check-reset: $(FINAL) $(SIM_CELLS)
	$(call netlist_sim,$(RESET_DIR)/reset,$(FINAL),tests/reset/reset_tb.sv,reset_tb,RESET PASS,) \
	    || (grep "reset_tb" $(RESET_DIR)/reset.log; exit 1)
	grep "reset_tb" $(RESET_DIR)/reset.log
	@echo "check-reset: PASS"

# The register behind coef_out_tvalid keeps its power-up state.
check-reset-faults: $(FINAL) $(SIM_CELLS)
	@mkdir -p $(RESET_DIR)/cases
	tclsh tests/cases/cut_port_reset.tcl $(FINAL) coef_out_tvalid $(RESET_DIR)/cases/cut.v
	! $(call netlist_sim,$(RESET_DIR)/cases/cut,$(RESET_DIR)/cases/cut.v,tests/reset/reset_tb.sv,reset_tb,RESET PASS,)
	grep -q "coef_out_tvalid is x" $(RESET_DIR)/cases/cut.log
	@echo "check-reset-faults: the check failed on the unreset coef_out_tvalid register"

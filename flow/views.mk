# ============================================================================
# views.mk   Hand-off views of the routed block
# ============================================================================

.PHONY: views check-views-faults

VIEWS       := $(IMPL)/views
VIEW_CHECKS := $(VIEWS)/checks
TIMER_RUN    = openroad -no_splash -threads $(THREADS) -exit

# Largest gap of the hand-off SDC's worst slacks from sign-off's, and of a
# model figure below the block's, in ps
SDC_GAP_PS   := 1
MODEL_GAP_PS := 5
BUILD_NAME   = $(LAYOUT), commit $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no), with local changes)

# ============================================================================
# LEF abstract and timing models
# ============================================================================

# The timing views are written from the functional constraints without the
# input drive, which the model would otherwise count into every input arc.
$(VIEWS)/views.sdc: constraints/func.sdc
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@

define timing_view
$(VIEWS)/argon_tq_$(1).lib: $(LAYOUT)/final.v $(VIEWS)/views.sdc flow/views.tcl
	LAYOUT_DIR=$(LAYOUT) VIEWS_DIR=$(VIEWS) CORNER=$(1) \
	    $$(call BACKEND_REPORT_RUN,$(VIEWS)/views_$(1),flow/views.tcl) \
	    || (tail -20 $(VIEWS)/views_$(1).log; exit 1)
endef
$(foreach corner,$(CORNERS),$(eval $(call timing_view,$(corner))))

$(VIEWS)/argon_tq.lef: $(VIEWS)/argon_tq_ss.lib

# ============================================================================
# Stand-alone constraints
# ============================================================================

# Each mode is timed with its own constraints in one session a corner, as
# sign-off reads them. The hand-off SDC is written from what the timer read
# back, with the reference register resolved, and must then give the same
# constraints and worst slacks at every corner.
define handoff_timing
$(VIEW_CHECKS)/$(1)_$(2).ref: $(LAYOUT)/final.v constraints/$(1).sdc scripts/handoff_timing.tcl
	@mkdir -p $(VIEW_CHECKS)
	LAYOUT_DIR=$(LAYOUT) CORNER=$(2) SDC=constraints/$(1).sdc OUT=$$@ \
	    READBACK=$(VIEW_CHECKS)/$(1)_$(2).readback.sdc \
	    $(TIMER_RUN) scripts/handoff_timing.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)

$(VIEW_CHECKS)/$(1)_$(2).handoff: $(VIEWS)/argon_tq_$(1).sdc scripts/handoff_timing.tcl
	LAYOUT_DIR=$(LAYOUT) CORNER=$(2) SDC=$(VIEWS)/argon_tq_$(1).sdc OUT=$$@ \
	    READBACK=$(VIEW_CHECKS)/$(1)_$(2).handoff.readback.sdc \
	    $(TIMER_RUN) scripts/handoff_timing.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call handoff_timing,$(mode),$(corner)))))

define handoff_sdc
$(VIEWS)/argon_tq_$(1).sdc: $(foreach corner,$(CORNERS),$(VIEW_CHECKS)/$(1)_$(corner).ref) flow/handoff_sdc.tcl
	tclsh flow/handoff_sdc.tcl $(1) $(VIEW_CHECKS) "$(CORNERS)" "$(BUILD_NAME)" $$@
endef
$(foreach mode,$(MODES),$(eval $(call handoff_sdc,$(mode))))

$(VIEWS)/handoff_sdc.rpt: $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEW_CHECKS)/$(mode)_$(corner).handoff)) \
                          scripts/compare_sdc.tcl
	tclsh scripts/compare_sdc.tcl $(VIEW_CHECKS) "$(MODES)" "$(CORNERS)" $(SDC_GAP_PS) > $(VIEW_CHECKS)/compare_sdc.log \
	    || (cat $(VIEW_CHECKS)/compare_sdc.log; exit 1)
	cp $(VIEW_CHECKS)/compare_sdc.log $@

# ============================================================================
# LEF check
# ============================================================================

$(VIEWS)/lef_check.rpt: $(VIEWS)/argon_tq.lef $(LAYOUT)/final.v scripts/check_lef.tcl flow/settings.tcl $(SIGNOFF)
	@mkdir -p $(VIEW_CHECKS)
	tclsh scripts/check_lef.tcl $(VIEWS)/argon_tq.lef $(LAYOUT)/final.v $(SIGNOFF) > $(VIEW_CHECKS)/check_lef.log \
	    || (cat $(VIEW_CHECKS)/check_lef.log; exit 1)
	cp $(VIEW_CHECKS)/check_lef.log $@

# ============================================================================
# Timing model against the block
# ============================================================================

# The block is timed at SS as the models are written, without the input
# drive, in the functional mode and in scan shift.
MODEL_PORTS_func  := resid_in_* recon_out_* coef_in_* coef_out_* cfg_*
MODEL_PORTS_shift := scan_in* scan_out*
MODEL_GROUPS      := {resid_in func resid_in_* clk} {recon_out func recon_out_* clk} \
                     {coef_in func coef_in_* clk} {coef_out func coef_out_* clk} \
                     {cfg func cfg_* clk_cfg_out} {scan_in shift scan_in* clk} {scan_out shift scan_out* clk}

MODEL_SDC_func  := $(VIEWS)/views.sdc
MODEL_SDC_shift := $(VIEW_CHECKS)/model_shift.sdc

$(VIEW_CHECKS)/model_shift.sdc: constraints/shift.sdc
	@mkdir -p $(VIEW_CHECKS)
	grep -v '^set_driving_cell' $< > $@

define model_timing
$(VIEW_CHECKS)/figures_$(1).txt: $(LAYOUT)/final.v $(MODEL_SDC_$(1)) scripts/model_timing.tcl
	@mkdir -p $(VIEW_CHECKS)
	LAYOUT_DIR=$(LAYOUT) CORNER=ss SDC=$(MODEL_SDC_$(1)) PORTS="$(MODEL_PORTS_$(1))" OUT=$$@ \
	    $(TIMER_RUN) scripts/model_timing.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)
endef
$(foreach mode,$(MODES),$(eval $(call model_timing,$(mode))))

$(VIEWS)/model_compare.rpt: $(VIEWS)/argon_tq_ss.lib $(foreach mode,$(MODES),$(VIEW_CHECKS)/figures_$(mode).txt) \
                            scripts/compare_models.tcl
	tclsh scripts/compare_models.tcl $(VIEWS)/argon_tq_ss.lib $(MODEL_GAP_PS) "$(MODEL_GROUPS)" \
	    $(foreach mode,$(MODES),$(VIEW_CHECKS)/figures_$(mode).txt) > $(VIEW_CHECKS)/compare_models.log \
	    || (cat $(VIEW_CHECKS)/compare_models.log; exit 1)
	cp $(VIEW_CHECKS)/compare_models.log $@

# ============================================================================
# Views
# ============================================================================

VIEW_FILES := $(foreach corner,$(CORNERS),$(VIEWS)/argon_tq_$(corner).lib) $(VIEWS)/argon_tq.lef \
              $(foreach mode,$(MODES),$(VIEWS)/argon_tq_$(mode).sdc)
VIEW_REPORTS := $(VIEWS)/lef_check.rpt $(VIEWS)/handoff_sdc.rpt $(VIEWS)/model_compare.rpt

views: check-views-faults $(VIEW_FILES) $(VIEW_REPORTS) $(LAYOUT)/final.gds
	cp $(LAYOUT)/final.gds $(VIEWS)/argon_tq.gds
	cp $(LAYOUT)/final.v $(VIEWS)/argon_tq.v
	cp $(LAYOUT)/final.spef $(VIEWS)/argon_tq.spef
	@tail -n 1 $(VIEW_REPORTS)
	@ls $(VIEWS)/argon_tq*

# ============================================================================
# Checks on faulty inputs
# ============================================================================

# Each check of the views must fail on its faulty case, for the faults
# planted in it.
check-views-faults:
	@mkdir -p $(VIEW_CHECKS)
	! tclsh scripts/check_lef.tcl $(CHECK_CASES)/lef_faults.lef $(CHECK_CASES)/lef_faults.v \
	    $(CHECK_CASES)/lef_faults.toml > $(VIEW_CHECKS)/lef_faults.log
	grep -q "FAIL size: 258.552 x 160.650" $(VIEW_CHECKS)/lef_faults.log
	grep -q "FAIL pin: coef_in_tvalid on the west edge" $(VIEW_CHECKS)/lef_faults.log
	grep -q "FAIL pin: cfg_awvalid on M4" $(VIEW_CHECKS)/lef_faults.log
	grep -q "FAIL pin: recon_out_tdata\[1\] missing" $(VIEW_CHECKS)/lef_faults.log
	grep -q "FAIL obstruction: M3" $(VIEW_CHECKS)/lef_faults.log
	grep -q "FAIL supply: VSS is USE POWER" $(VIEW_CHECKS)/lef_faults.log
	grep -q "FAIL supply: VDD has no M9 shape at 10.530 160.930" $(VIEW_CHECKS)/lef_faults.log
	! tclsh scripts/compare_sdc.tcl $(CHECK_CASES)/sdc_faults "func" "ss" $(SDC_GAP_PS) > $(VIEW_CHECKS)/sdc_faults.log
	grep -q "FAIL func ss: while reading the hand-off SDC" $(VIEW_CHECKS)/sdc_faults.log
	grep -q "FAIL func ss: worst hold" $(VIEW_CHECKS)/sdc_faults.log
	grep -q "FAIL func ss: the constraints read back differ in 1 of 4 lines" $(VIEW_CHECKS)/sdc_faults.log
	grep -q "FAIL func ss: the constraints set no clock-path slew limit on clk$$" $(VIEW_CHECKS)/sdc_faults.log
	! tclsh scripts/compare_sdc.tcl $(CHECK_CASES)/sdc_faults "func" "tt" $(SDC_GAP_PS) > $(VIEW_CHECKS)/sdc_limit_faults.log
	grep -q "FAIL func tt: the hand-off SDC sets no clock-path slew limit on clk_cfg$$" $(VIEW_CHECKS)/sdc_limit_faults.log
	! tclsh scripts/compare_models.tcl $(CHECK_CASES)/model_faults/model_faults.lib $(MODEL_GAP_PS) \
	    "{resid_in func resid_in_* clk} {recon_out func recon_out_* clk}" \
	    $(CHECK_CASES)/model_faults/figures_func.txt > $(VIEW_CHECKS)/model_faults.log
	grep -q "FAIL resid_in: the model promises 14.00 ps more than the block at resid_in_tvalid" \
	    $(VIEW_CHECKS)/model_faults.log
	grep -q "FAIL recon_out: recon_out_tlast has no arc in the model" $(VIEW_CHECKS)/model_faults.log
	grep -q "FAIL .*figures_func.txt: unparsed line: input resid_in_tlast" $(VIEW_CHECKS)/model_faults.log
	@echo "check-views-faults: each check failed on its planted faults"

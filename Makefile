# ============================================================================
# Makefile   Kit, synthesis, layout and checks of argon_tq
# ============================================================================

include tools/tools.mk

TOP     := argon_tq
KIT     ?= build/kit
IMPL    := build/impl
SYNTH   := $(IMPL)/synth
LAYOUT  := $(IMPL)/layout
STAMPS  := $(IMPL)/stamps
SIGNOFF := signoff/argon_tq.toml
DESIGN  := design.json

# RTL sources in the order of the design description
RTL_FILES := $(if $(wildcard $(DESIGN)),$(shell jq -r '.files[]' $(DESIGN)))

.PHONY: all kit synth floorplan place ci-flow check-floorplan check-floorplan-faults check-scan-order-faults \
        check-vt vt-report units check-units-faults equiv equiv-synth \
        check-equiv-faults image floorplan-picture ci FORCE
.DELETE_ON_ERROR:

all: place

# ============================================================================
# Content stamps
# ============================================================================

# A stamp is rewritten only when the content of its inputs changes, so a
# stage reruns after an edit and not after a touch. Inputs that are built
# are made first.
define content_stamp
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ============================================================================
# Technology set-up
# ============================================================================

# The kit's stamp lies beside the kit and not in IMPL, so that a new build
# folder does not rewrite a kit that other builds are reading.
KIT_STAMP := $(patsubst %/,%,$(KIT)).sum

$(KIT_STAMP): flow/kit/make_kit.tcl flow/kit/check_vt.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum flow/kit/make_kit.tcl flow/kit/check_vt.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(KIT)/kit.tcl: $(KIT_STAMP)
	tclsh flow/kit/make_kit.tcl $(KIT)
	tclsh flow/kit/check_vt.tcl $(KIT)

kit: $(KIT)/kit.tcl

# ============================================================================
# Synthesis
# ============================================================================

$(eval $(call content_stamp,synth,$(RTL_FILES) $(DESIGN) tools/synth.tcl constraints/func.sdc $(KIT)/kit.tcl))

$(SYNTH)/synth.v: $(STAMPS)/synth.sum $(KIT)/kit.tcl
	@test -n "$(RTL_FILES)" || (echo "synth: $(DESIGN) lists no RTL files" >&2; exit 1)
	rm -rf $(SYNTH)
	mkdir -p $(SYNTH)
	printf '%s\n' $(RTL_FILES) > $(SYNTH)/files.f
	$(SYNTH_RUN) $(TOP) $(SYNTH)/files.f constraints/func.sdc $(SYNTH) > $(SYNTH).log 2>&1 \
	    || (tail -30 $(SYNTH).log; exit 1)
	grep -h "FLOW-040" $(SYNTH).log
	tclsh flow/kit/check_vt.tcl $(SYNTH)/synth.v

synth: $(SYNTH)/synth.v

# One unit alone
include flow/trial.mk

# ============================================================================
# Layout stages
# ============================================================================

FLOW_COMMON := flow/stage.tcl flow/settings.tcl flow/checks.tcl constraints/func.sdc \
               tools/hooks/stage_end.tcl $(KIT)/kit.tcl

# $(call layout_stage,STAGE,SCRIPT,PREVIOUS)
define layout_stage
$(eval $(call content_stamp,$(1),flow/$(2).tcl $(FLOW_COMMON)))
$(LAYOUT)/$(1).odb: $(3) $(STAMPS)/$(1).sum
	@mkdir -p $(LAYOUT)
	@echo "layout: $(1)"
	@LAYOUT_DIR=$(LAYOUT) NETLIST=$(SYNTH)/synth.v $$(call PNR_RUN,$(LAYOUT)/$(1),flow/$(2).tcl) \
	    || (tail -30 $(LAYOUT)/$(1).log; exit 1)
endef

$(eval $(call layout_stage,2_1_floorplan,floorplan,$(SYNTH)/synth.v))
$(eval $(call layout_stage,2_2_pins,pins,$(LAYOUT)/2_1_floorplan.odb))
$(eval $(call layout_stage,2_3_taps,taps,$(LAYOUT)/2_2_pins.odb))
$(eval $(call layout_stage,2_4_pdn,pdn,$(LAYOUT)/2_3_taps.odb))
$(eval $(call layout_stage,2_5_scan_swap,scan_swap,$(LAYOUT)/2_4_pdn.odb))
$(eval $(call layout_stage,3_1_global_place,global_place,$(LAYOUT)/2_5_scan_swap.odb))
$(eval $(call layout_stage,3_2_scan_stitch,scan_stitch,$(LAYOUT)/3_1_global_place.odb))
$(eval $(call layout_stage,3_3_scan_enable,scan_enable,$(LAYOUT)/3_2_scan_stitch.odb))
$(eval $(call layout_stage,3_4_detail_place,detail_place,$(LAYOUT)/3_3_scan_enable.odb))

floorplan: $(LAYOUT)/2_5_scan_swap.odb
ci-flow:   $(LAYOUT)/3_2_scan_stitch.odb
place:     $(LAYOUT)/3_4_detail_place.odb

# Clock tree, routing, finish and their checks
include flow/backend.mk

# Bench runs and netlist simulations
include tests/tests.mk
include tests/mutants/mutants.mk

# ============================================================================
# Project checks
# ============================================================================

# The ordered layout is checked by the layout tool, whose clock arrivals the
# order stage used.
check-floorplan: place $(LAYOUT)/4_2_scan_order.odb
	DEF=$(LAYOUT)/floorplan.def STAGE=floorplan openroad -exit scripts/check_floorplan.tcl \
	    > $(LAYOUT)/check_floorplan.log 2>&1 || (grep check_floorplan $(LAYOUT)/check_floorplan.log; exit 1)
	DEF=$(LAYOUT)/placed.def STAGE=placed openroad -exit scripts/check_floorplan.tcl \
	    > $(LAYOUT)/check_placed.log 2>&1 || (grep check_floorplan $(LAYOUT)/check_placed.log; exit 1)
	DEF=$(LAYOUT)/ordered.def STAGE=ordered $(call BACKEND_REPORT_RUN,$(LAYOUT)/check_ordered,scripts/check_floorplan.tcl) \
	    || (grep check_floorplan $(LAYOUT)/check_ordered.log; exit 1)
	grep -h "check_floorplan: PASS" $(LAYOUT)/check_floorplan.log $(LAYOUT)/check_placed.log $(LAYOUT)/check_ordered.log

# The faulty case must fail, and for the faults planted in it.
check-floorplan-faults: kit
	@mkdir -p $(IMPL)
	! DEF=tests/cases/floorplan_faults.def STAGE=placed openroad -exit scripts/check_floorplan.tcl \
	    > $(IMPL)/check_faults.log 2>&1
	grep -q "FAIL outline: die 120.00 x 120.00" $(IMPL)/check_faults.log
	grep -q "FAIL orientation: u_slist_q.u_ram faces east" $(IMPL)/check_faults.log
	grep -q "FAIL pins: resid_in_tvalid on the east edge" $(IMPL)/check_faults.log
	grep -q "FAIL pins: coef_in_tvalid on M8" $(IMPL)/check_faults.log
	@echo "check-floorplan-faults: the check failed on each planted fault"

# One chain of the ordered layout gets a later leaf after an earlier one,
# and another a leaf split in two runs. The check must fail for both and
# for nothing else.
check-scan-order-faults: $(LAYOUT)/4_2_scan_order.odb
	DEF=$(LAYOUT)/ordered.def OUT=$(IMPL)/scan_order_faults.def \
	    $(call BACKEND_REPORT_RUN,$(IMPL)/break_scan_order,tests/cases/break_scan_order.tcl) \
	    || (grep break_scan_order $(IMPL)/break_scan_order.log; exit 1)
	! DEF=$(IMPL)/scan_order_faults.def STAGE=ordered \
	    $(call BACKEND_REPORT_RUN,$(IMPL)/scan_order_faults,scripts/check_floorplan.tcl)
	grep -q "FAIL scan order: chain 3 rises from .* by [0-9.]* ps (limit 3.5)$$" $(IMPL)/scan_order_faults.log
	grep -q "FAIL scan order: chain 5 splits 2 leaves, such as" $(IMPL)/scan_order_faults.log
	grep -q "check_floorplan: FAIL 2 findings" $(IMPL)/scan_order_faults.log
	rm -f $(IMPL)/scan_order_faults.def
	@echo "check-scan-order-faults: the check failed on each planted fault"

check-vt: place
	tclsh flow/kit/check_vt.tcl $(KIT) $(SYNTH)/synth.v $(LAYOUT)/placed.def

# The report reads the netlists of the last build as they are. It first
# runs on the faulty cases and must fail there, for each planted fault.
VT_REPORT ?= $(CHECKS)/vt_report.txt
VT_FAULTS  = $(basename $(VT_REPORT))_faults.txt

vt-report: $(KIT)/kit.tcl
	@mkdir -p $(dir $(VT_REPORT))
	! tclsh flow/kit/vt_report.tcl $(KIT) slvt=$(CHECK_CASES)/vt_slvt.v faults_v=$(CHECK_CASES)/vt_faults.v \
	    faults_def=$(CHECK_CASES)/vt_faults.def missing=$(CHECK_CASES)/vt_missing.v > $(VT_FAULTS)
	grep -q "FAIL slvt: 1 SLVT instance" $(VT_FAULTS)
	grep -q "FAIL faults_v: statements not understood: 1" $(VT_FAULTS)
	grep -q "FAIL faults_v: 2 SRAM-Vt instances" $(VT_FAULTS)
	grep -q "FAIL faults_v: 2 unclassified instances" $(VT_FAULTS)
	grep -q "FAIL faults_def: 3 components listed, 4 declared" $(VT_FAULTS)
	grep -q "FAIL faults_def: 1 SLVT instance" $(VT_FAULTS)
	grep -q "FAIL missing: cannot read" $(VT_FAULTS)
	tclsh flow/kit/vt_report.tcl $(KIT) synthesized=$(SYNTH)/synth.v placed=$(LAYOUT)/placed.def \
	    final=$(LAYOUT)/final.v > $(VT_REPORT) || (cat $(VT_REPORT); exit 1)
	cat $(VT_REPORT)

# ============================================================================
# Equivalence with the RTL
# ============================================================================

# CI proves the netlist of the scan-order stage, the last stage that CI
# builds. The scan enable and scan mode are held low on both sides, and the
# scan outputs, which the RTL ties low, are left out of both.
ORDERED_NETLIST := $(LAYOUT)/4_2_scan_order.v
EQUIV_CONSTANTS := scan_en=0 scan_mode=0
EQUIV_LEFT_OUT  := scan_out
EQUIV_FAULTS    := $(IMPL)/equiv_faults

$(ORDERED_NETLIST): $(LAYOUT)/4_2_scan_order.odb scripts/write_netlist.tcl
	DB=$< OUT=$@ $(call BACKEND_REPORT_RUN,$(LAYOUT)/4_2_scan_order.netlist,scripts/write_netlist.tcl) \
	    || (grep write_netlist $(LAYOUT)/4_2_scan_order.netlist.log; exit 1)
	grep -h "write_netlist:" $(LAYOUT)/4_2_scan_order.netlist.log

equiv: $(SYNTH)/synth.v $(ORDERED_NETLIST)
	$(call EQUIV_RUN,$(TOP),$(SYNTH)/files.f,$(ORDERED_NETLIST),$(SYNTH)/stages,$(IMPL)/equiv,$(EQUIV_CONSTANTS),$(EQUIV_LEFT_OUT))

# The synthesized netlist alone, before any scan edit of the layout
equiv-synth: $(SYNTH)/synth.v
	$(call EQUIV_RUN,$(TOP),$(SYNTH)/files.f,$(SYNTH)/synth.v,$(SYNTH)/stages,$(IMPL)/equiv_synth)

# A copy of the ordered layout with the D inputs of two output flops swapped
# must fail the check, and the check must name those two flops. The
# equivalence tool gives no answer on this fault until its time budget runs
# out, so the target takes about 20 minutes.
check-equiv-faults: $(SYNTH)/synth.v $(LAYOUT)/4_2_scan_order.odb
	rm -rf $(EQUIV_FAULTS)
	mkdir -p $(EQUIV_FAULTS)
	DB=$(LAYOUT)/4_2_scan_order.odb OUT=$(EQUIV_FAULTS)/swapped.odb \
	    $(call BACKEND_REPORT_RUN,$(EQUIV_FAULTS)/swap_register_inputs,$(CHECK_CASES)/swap_register_inputs.tcl) \
	    || (grep swap_register_inputs $(EQUIV_FAULTS)/swap_register_inputs.log; exit 1)
	grep -h "swap_register_inputs: D of" $(EQUIV_FAULTS)/swap_register_inputs.log
	DB=$(EQUIV_FAULTS)/swapped.odb OUT=$(EQUIV_FAULTS)/swapped.v \
	    $(call BACKEND_REPORT_RUN,$(EQUIV_FAULTS)/write_netlist,scripts/write_netlist.tcl) \
	    || (grep write_netlist $(EQUIV_FAULTS)/write_netlist.log; exit 1)
	rm -f $(EQUIV_FAULTS)/swapped.odb
	! $(call EQUIV_RUN,$(TOP),$(SYNTH)/files.f,$(EQUIV_FAULTS)/swapped.v,$(SYNTH)/stages,$(EQUIV_FAULTS)/run,$(EQUIV_CONSTANTS),$(EQUIV_LEFT_OUT)) \
	    > $(EQUIV_FAULTS)/equiv.log 2>&1
	grep -h "^equiv: FAIL" $(EQUIV_FAULTS)/equiv.log
	grep -h "^equiv: open points: u_coef_out.egress\[0\], u_coef_out.egress\[1\]$$" $(EQUIV_FAULTS)/equiv.log
	@echo "check-equiv-faults: the check failed on the swapped flops and named them"

# The sign-off runs
include signoff/signoff.mk

# ============================================================================
# Units against their planned regions
# ============================================================================

units: doc/layout_units.png

$(LAYOUT)/units.rpt: $(LAYOUT)/3_4_detail_place.odb scripts/unit_report.tcl flow/settings.tcl
	DEF=$(LAYOUT)/placed.def REPORT=$@ CELLS=$(LAYOUT)/units.cells openroad -exit scripts/unit_report.tcl \
	    > $(LAYOUT)/units.log 2>&1 || (grep unit_report $(LAYOUT)/units.log; exit 1)
	grep -h "unit_report: PASS" $(LAYOUT)/units.log

doc/layout_units.png: $(LAYOUT)/units.rpt flow/units_picture.py
	$(PYTHON_EXE) flow/units_picture.py $(LAYOUT)/units.cells $@

check-units-faults: kit
	@mkdir -p $(IMPL)
	! DEF=tests/cases/units_no_quantizer.def REPORT=$(IMPL)/units_faults.rpt openroad -exit scripts/unit_report.tcl \
	    > $(IMPL)/units_faults.log 2>&1
	grep -q "FAIL u_quant of the plan has no placed standard cell" $(IMPL)/units_faults.log
	@echo "check-units-faults: the report failed on the missing unit"

# ============================================================================
# Pictures
# ============================================================================

image: doc/layout_placed.png

doc/layout_placed.png: $(LAYOUT)/3_4_detail_place.odb flow/image.tcl
	DEF=$(LAYOUT)/placed.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/image.tcl \
	    > $(LAYOUT)/image.log 2>&1 || (tail -20 $(LAYOUT)/image.log; exit 1)

# The floorplan stage's DEF holds the rows, taps, macros and power grid,
# and no placed standard cell.
floorplan-picture: doc/floorplan.png doc/floorplan_detail.png

doc/floorplan.png doc/floorplan_detail.png &: $(LAYOUT)/2_5_scan_swap.odb flow/floorplan_picture.tcl
	DEF=$(LAYOUT)/floorplan.def IMAGE=doc/floorplan.png DETAIL=doc/floorplan_detail.png \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/floorplan_picture.tcl \
	    > $(LAYOUT)/floorplan_picture.log 2>&1 || (tail -20 $(LAYOUT)/floorplan_picture.log; exit 1)

# ============================================================================
# Continuous integration
# ============================================================================

ci: signoff-bench ci-flow place early check-floorplan check-floorplan-faults check-scan-order-faults check-vt equiv
	@echo "ci: all checks passed"

FORCE:

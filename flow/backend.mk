# ============================================================================
# backend.mk   Clock tree, routing, finish and the back-end checks
# ============================================================================

# Included by the Makefile after the layout stages, whose variables,
# content stamps and placed database it builds on.
include tools/backend.mk
-include $(KIT)/kit.mk

# The kit's file lists come with its set-up.
# The recipe marks the list as remade, so that make reads it again before
# the stages that need it, also in a first build from a clean checkout.
$(KIT)/kit.mk: $(KIT)/kit.tcl
	@test -f $@ && touch $@

CHECKS       := $(IMPL)/checks
CHECK_CASES  := tests/cases
CORNERS      := ss tt ff
MODES        := func shift
MACRO_CELLS  := fakeregfile_128x64 fakeram_256x64
LAYOUT_LYT   := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
PICTURE_RUN   = QT_QPA_PLATFORM=offscreen openroad -exit

# Limits of the plan's targets, in ps and percent
INSERTION_PS    := clk 350 clk_cfg 420
SKEW_PS         := 80
UTILIZATION_PCT := 54
UTILIZATION_TOL := 0.5

# Scan netlist cell area of the second RTL freeze, from which the outline
# was derived, and the drift from the target up to which later netlists
# keep that outline (plan section 1.1)
UTILIZATION_FREEZE_UM2 := 18155.3
UTILIZATION_DRIFT      := 2.0
UTILIZATION_ARGS        = $(UTILIZATION_PCT) $(UTILIZATION_TOL) $(UTILIZATION_FREEZE_UM2) $(UTILIZATION_DRIFT)

BACKEND_COMMON := $(FLOW_COMMON) flow/corners.tcl tools/backend.mk tools/hooks/backend_end.tcl

.PHONY: cts route eco finish gds backend check-clocks check-vt-count check-utilization \
        power-sources check-backend check-backend-faults worst-paths port-paths quant-paths \
        check-worst-paths-faults buffer-causes scan-wire macro-leads setup-causes

# ============================================================================
# Stages
# ============================================================================

# $(call backend_stage,STAGE,SCRIPT,PREVIOUS)
define backend_stage
$(eval $(call content_stamp,$(1),flow/$(2).tcl $(BACKEND_COMMON)))
$(LAYOUT)/$(1).odb: $(3) $(STAMPS)/$(1).sum
	@echo "layout: $(1)"
	@LAYOUT_DIR=$(LAYOUT) $$(call BACKEND_PNR_RUN,$(LAYOUT)/$(1),flow/$(2).tcl) \
	    || (tail -30 $(LAYOUT)/$(1).log; exit 1)
endef

$(eval $(call backend_stage,4_1_cts,cts,$(LAYOUT)/3_4_detail_place.odb))
$(eval $(call backend_stage,4_2_scan_order,scan_order,$(LAYOUT)/4_1_cts.odb))
$(eval $(call backend_stage,4_3_repair,cts_repair,$(LAYOUT)/4_2_scan_order.odb))
$(eval $(call backend_stage,5_route,route,$(LAYOUT)/4_3_repair.odb))
$(eval $(call backend_stage,5_2_eco,eco,$(LAYOUT)/5_route.odb))

$(eval $(call content_stamp,6_finish,flow/finish.tcl $(BACKEND_COMMON)))
$(LAYOUT)/final.v: $(LAYOUT)/5_2_eco.odb $(STAMPS)/6_finish.sum
	@echo "layout: 6_finish"
	@LAYOUT_DIR=$(LAYOUT) FLOW_STAGE_HOOK=tools/hooks/backend_end.tcl \
	    $(call BACKEND_REPORT_RUN,$(LAYOUT)/6_finish,flow/finish.tcl) \
	    || (tail -30 $(LAYOUT)/6_finish.log; exit 1)

# The cells' streams of both Vt flavours, and the macros, which have none.
$(LAYOUT)/final.gds: $(LAYOUT)/5_2_eco.odb flow/merge_gds.py $(KIT)/kit.tcl
	@echo "layout: final.gds"
	$(PYTHON_EXE) flow/merge_gds.py --def $(LAYOUT)/routed.def --lyt $(LAYOUT_LYT) \
	    --lef $(KIT_LEF) --gds $(KIT_GDS) --allow-empty 'fake.*' --out $@ \
	    > $(LAYOUT)/final_gds.log 2>&1 || (tail -20 $(LAYOUT)/final_gds.log; exit 1)
	tail -1 $(LAYOUT)/final_gds.log

doc/layout.png: $(LAYOUT)/5_2_eco.odb flow/picture.tcl
	DEF=$(LAYOUT)/routed.def IMAGE=$@ $(PICTURE_RUN) flow/picture.tcl \
	    > $(LAYOUT)/picture.log 2>&1 || (tail -20 $(LAYOUT)/picture.log; exit 1)

cts:     $(LAYOUT)/4_3_repair.odb
route:   $(LAYOUT)/5_route.odb
eco:     $(LAYOUT)/5_2_eco.odb
finish:  $(LAYOUT)/final.v
gds:     $(LAYOUT)/final.gds
backend: finish gds doc/layout.png

# ============================================================================
# Checks of the routed block
# ============================================================================

# One report for each corner and mode, with parasitics extracted afresh
define clock_report
$(CHECKS)/clock_$(1)_$(2).rpt: $(LAYOUT)/5_2_eco.odb scripts/clock_report.tcl constraints/$(2).sdc
	@mkdir -p $(CHECKS)
	DB=$(LAYOUT)/5_2_eco.odb CORNER=$(1) MODE=$(2) SDC=constraints/$(2).sdc OUT=$$@ \
	    $$(call BACKEND_REPORT_RUN,$(CHECKS)/clock_$(1)_$(2),scripts/clock_report.tcl) \
	    || (tail -20 $(CHECKS)/clock_$(1)_$(2).log; exit 1)
endef
$(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(eval $(call clock_report,$(corner),$(mode)))))

check-clocks: $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(CHECKS)/clock_$(corner)_$(mode).rpt))
	tclsh scripts/check_clocks.tcl $(CHECKS) "$(CORNERS)" "$(MODES)" "$(INSERTION_PS)" $(SKEW_PS)

check-vt-count: $(LAYOUT)/final.v
	tclsh scripts/check_vt_count.tcl $(LAYOUT)/final.v $(MACRO_CELLS)

$(CHECKS)/utilization.rpt: $(LAYOUT)/2_5_scan_swap.odb scripts/utilization_report.tcl
	@mkdir -p $(CHECKS)
	DB=$(LAYOUT)/2_5_scan_swap.odb OUT=$@ \
	    $(call BACKEND_REPORT_RUN,$(CHECKS)/utilization,scripts/utilization_report.tcl) \
	    || (tail -20 $(CHECKS)/utilization.log; exit 1)

check-utilization: $(CHECKS)/utilization.rpt
	tclsh scripts/check_utilization.tcl $< $(UTILIZATION_ARGS)

# Feed points for the [power] table of the sign-off configuration
$(CHECKS)/power_sources.toml: $(LAYOUT)/5_2_eco.odb scripts/power_sources.tcl
	@mkdir -p $(CHECKS)
	DB=$(LAYOUT)/5_2_eco.odb OUT=$@ \
	    $(call BACKEND_REPORT_RUN,$(CHECKS)/power_sources,scripts/power_sources.tcl) \
	    || (tail -20 $(CHECKS)/power_sources.log; exit 1)

power-sources: $(CHECKS)/power_sources.toml

check-backend: check-clocks check-vt-count check-utilization

# ============================================================================
# Checks on faulty inputs
# ============================================================================

# Each check must fail on its faulty case, and for the fault planted in it.
check-backend-faults:
	@mkdir -p $(CHECKS)
	! tclsh scripts/check_clocks.tcl $(CHECK_CASES)/clock_faults "ss" "func shift" "$(INSERTION_PS)" $(SKEW_PS) \
	    > $(CHECKS)/clock_faults.log
	grep -q "FAIL ss func: clk insertion delay 361.50 ps" $(CHECKS)/clock_faults.log
	grep -q "FAIL ss func: clk skew" $(CHECKS)/clock_faults.log
	grep -q "FAIL ss func: slew 75.00 ps" $(CHECKS)/clock_faults.log
	grep -q "FAIL ss func: slew 63.40 ps at clkbuf_leaf_3_clk/Y is over the clock-path limit of 60 ps on clk" \
	    $(CHECKS)/clock_faults.log
	grep -q "FAIL ss func: no slew at u_clkdiv.u_cg.u_icg/GCLK on clk_cfg" $(CHECKS)/clock_faults.log
	grep -q "FAIL ss shift: no report" $(CHECKS)/clock_faults.log
	! tclsh scripts/check_clocks.tcl $(CHECK_CASES)/clock_faults "tt" "func" "$(INSERTION_PS)" $(SKEW_PS) \
	    > $(CHECKS)/clock_limit_faults.log
	grep -q "FAIL tt func: the constraints set no clock-path slew limit on clk$$" $(CHECKS)/clock_limit_faults.log
	grep -q "FAIL tt func: the constraints set no clock-path slew limit on clk_cfg$$" $(CHECKS)/clock_limit_faults.log
	! tclsh scripts/check_vt_count.tcl $(CHECK_CASES)/vt_slvt.v $(MACRO_CELLS) > $(CHECKS)/vt_faults.log
	grep -q "FAIL 1 SLVT" $(CHECKS)/vt_faults.log
	! tclsh scripts/check_utilization.tcl $(CHECK_CASES)/utilization_over.rpt $(UTILIZATION_ARGS) \
	    > $(CHECKS)/utilization_faults.log
	grep -q "FAIL utilization 61.00%" $(CHECKS)/utilization_faults.log
	! tclsh scripts/check_utilization.tcl $(CHECK_CASES)/utilization_outline.rpt $(UTILIZATION_ARGS) \
	    > $(CHECKS)/utilization_outline.log
	grep -q "FAIL outline: the freeze netlist fills the core to 52.41%" $(CHECKS)/utilization_outline.log
	! grep -q "FAIL utilization" $(CHECKS)/utilization_outline.log
	! tclsh scripts/check_utilization.tcl $(CHECK_CASES)/utilization_cut.rpt $(UTILIZATION_ARGS) \
	    > $(CHECKS)/utilization_cut.log
	grep -q "has no end line" $(CHECKS)/utilization_cut.log
	@echo "check-backend-faults: each check failed on its planted fault"

# Hand-off views
include flow/views.mk

# ============================================================================
# Worst paths
# ============================================================================

# Setup at SS in func, hold at FF in both modes, and the clock gates'
# enables, by class of path
PATHS := $(IMPL)/paths

$(PATHS)/worst_paths.rpt: $(LAYOUT)/5_2_eco.odb scripts/worst_paths.tcl $(BACKEND_COMMON) constraints/shift.sdc
	@mkdir -p $(PATHS)
	DB=$(LAYOUT)/5_2_eco.odb OUT=$@ FLOW_STAGE_HOOK=tools/hooks/backend_end.tcl \
	    $(call BACKEND_REPORT_RUN,$(PATHS)/worst_paths,scripts/worst_paths.tcl) \
	    || (tail -20 $(PATHS)/worst_paths.log; exit 1)

worst-paths: $(PATHS)/worst_paths.rpt

# Coefficient port paths with their wire delay, setup at SS and hold at FF in func
$(PATHS)/port_paths.rpt: $(LAYOUT)/5_2_eco.odb scripts/port_paths.tcl $(BACKEND_COMMON) constraints/shift.sdc
	@mkdir -p $(PATHS)
	DB=$(LAYOUT)/5_2_eco.odb SPEF=$(LAYOUT)/5_2_eco.spef OUT=$@ FLOW_STAGE_HOOK=tools/hooks/backend_end.tcl \
	    $(call BACKEND_REPORT_RUN,$(PATHS)/port_paths,scripts/port_paths.tcl) \
	    || (tail -20 $(PATHS)/port_paths.log; exit 1)
	grep -h "port_paths:" $(PATHS)/port_paths.log

port-paths: $(PATHS)/port_paths.rpt

# Paths between the quantizers and their neighbours, setup at SS and hold at FF in func
$(PATHS)/quant_paths.rpt: $(LAYOUT)/5_2_eco.odb scripts/quant_paths.tcl $(BACKEND_COMMON) constraints/shift.sdc
	@mkdir -p $(PATHS)
	DB=$(LAYOUT)/5_2_eco.odb SPEF=$(LAYOUT)/5_2_eco.spef OUT=$@ FLOW_STAGE_HOOK=tools/hooks/backend_end.tcl \
	    $(call BACKEND_REPORT_RUN,$(PATHS)/quant_paths,scripts/quant_paths.tcl) \
	    || (grep quant_paths $(PATHS)/quant_paths.log; exit 1)
	grep -h "quant_paths: PASS" $(PATHS)/quant_paths.log

quant-paths: $(PATHS)/quant_paths.rpt

# The report must stop at the first class that finds no path.
check-worst-paths-faults: $(LAYOUT)/5_2_eco.odb
	@mkdir -p $(PATHS)/faults
	DB=$(LAYOUT)/5_2_eco.odb OUT=$(PATHS)/faults/cut_macro_inputs.odb \
	    $(call BACKEND_REPORT_RUN,$(PATHS)/faults/cut_macro_inputs,$(CHECK_CASES)/cut_macro_inputs.tcl)
	! DB=$(PATHS)/faults/cut_macro_inputs.odb OUT=$(PATHS)/faults/worst_paths.rpt \
	    $(call BACKEND_REPORT_RUN,$(PATHS)/faults/worst_paths,scripts/worst_paths.tcl)
	grep -q "no path in setup func_slow, into the macros" $(PATHS)/faults/worst_paths.log
	rm -f $(PATHS)/faults/cut_macro_inputs.odb
	@echo "check-worst-paths-faults: the report stopped at the cut macro inputs"

# ============================================================================
# Layout buffers
# ============================================================================

# Buffers and inverters of every stage database by cause. The report reads
# the databases as they are, without remaking or stamping them, so that
# IMPL can name another build. BUFFER_CAUSES moves the report out of it.
BUFFER_STAGES := 2_1_floorplan 2_2_pins 2_3_taps 2_4_pdn 2_5_scan_swap 3_1_global_place \
                 3_2_scan_stitch 3_3_scan_enable 3_4_detail_place 4_1_cts 4_2_scan_order \
                 4_3_repair 5_route 5_2_eco
BUFFER_CAUSES ?= $(CHECKS)/buffer_causes.rpt

buffer-causes:
	@mkdir -p $(dir $(BUFFER_CAUSES))
	DBS="$(foreach stage,$(BUFFER_STAGES),$(LAYOUT)/$(stage).odb)" OUT=$(BUFFER_CAUSES) \
	    $(call BACKEND_REPORT_RUN,$(basename $(BUFFER_CAUSES)),scripts/buffer_causes.tcl) \
	    || (tail -20 $(basename $(BUFFER_CAUSES)).log; exit 1)
	grep -A 12 "^count by stage" $(BUFFER_CAUSES)

# Clock lead and hold cells of each macro on the routed block. The buffer
# report is made first by buffer-causes, which reads every stage.
macro-leads: $(CHECKS)/clock_ss_func.rpt $(CHECKS)/clock_ff_func.rpt
	test -f $(BUFFER_CAUSES) || (echo "macro-leads: run make buffer-causes first"; exit 1)
	python3 scripts/macro_leads.py --ss $(CHECKS)/clock_ss_func.rpt --ff $(CHECKS)/clock_ff_func.rpt \
	    --causes $(BUFFER_CAUSES) | tee $(CHECKS)/macro_leads.rpt

# Setup paths that fail behind the tree, before its repair, by class and cause
$(PATHS)/setup_causes.rpt: $(LAYOUT)/4_2_scan_order.odb scripts/setup_causes.tcl $(BACKEND_COMMON) constraints/shift.sdc
	@mkdir -p $(PATHS)
	DB=$(LAYOUT)/4_2_scan_order.odb OUT=$@ CLOCKED=1 FLOW_STAGE_HOOK=tools/hooks/report_end.tcl \
	    $(call BACKEND_REPORT_RUN,$(PATHS)/setup_causes,scripts/setup_causes.tcl) \
	    || (tail -20 $(PATHS)/setup_causes.log; exit 1)
	head -3 $@

setup-causes: $(PATHS)/setup_causes.rpt

# Wire of the scan chains on the routed block
scan-wire: $(LAYOUT)/5_2_eco.odb scripts/scan_wire.tcl
	@mkdir -p $(CHECKS)
	DB=$(LAYOUT)/5_2_eco.odb $(call BACKEND_REPORT_RUN,$(CHECKS)/scan_wire,scripts/scan_wire.tcl) \
	    || (grep scan_wire $(CHECKS)/scan_wire.log; exit 1)
	grep -h "scan_wire: [0-9]" $(CHECKS)/scan_wire.log

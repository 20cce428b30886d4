# ============================================================================
# tools.mk   Tools of the flow and their command lines
# ============================================================================

THREADS := 4

# ============================================================================
# Synthesis
# ============================================================================

# gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_FOLDER
SYNTH_RUN := gatesyn tools/synth.tcl

# ============================================================================
# Layout
# ============================================================================

# laypnr runs each stage script with OpenROAD's commands. --no-guess stops
# at a constraint that matches nothing or a value that it would default.
# STA-9764 is passed because the flow's own check reads check_setup's list,
# in which the forwarded clock port clk_cfg_out is no real endpoint.
# $(call PNR_RUN,LOG_STEM,SCRIPT)
PNR_RUN = FLOW_STAGE_HOOK=tools/hooks/stage_end.tcl \
    laypnr -threads $(THREADS) --no-guess --allow STA-9764 \
    --run-record $(1).run.json -exit $(2) > $(1).log 2>&1

# ============================================================================
# Simulation
# ============================================================================

# $(call SIM_RUN,FILE_LIST,TOP,SEED)
SIM_RUN = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS)

# A netlist runs with the kit's cell models from unknown state. Their
# specify blocks are left out, so the run has no delays and no timing
# checks.
# $(call NETLIST_SIM_RUN,FILE_LIST,TOP,SEED)
NETLIST_SIM_RUN = poppy sim -nospecify -f $(1) --top $(2) --seed $(3) --threads $(THREADS)

# ============================================================================
# Equivalence
# ============================================================================

# Inputs in CONSTANTS (name=0 name=1) are held on both sides, and the
# outputs in LEFT_OUT are taken off both.
# $(call EQUIV_RUN,TOP,FILE_LIST,NETLIST,STAGES,OUT_FOLDER,CONSTANTS,LEFT_OUT)
EQUIV_RUN = tools/equiv.sh $(1) $(2) $(3) $(4) $(5) "$(6)" "$(7)"

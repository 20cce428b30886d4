# ============================================================================
# finish.tcl   Extracted timing, final netlist and parasitics
# ============================================================================

source flow/stage.tcl
source flow/corners.tcl

open_clocked_stage 5_2_eco
set report $layout_dir/6_finish

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef

# ============================================================================
# Timing
# ============================================================================

foreach {mode sdc} $modes {
    foreach corner {slow fast} {
        set scene ${mode}_$corner
        report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded \
            > $report.$scene.setup.txt
        report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded \
            > $report.$scene.hold.txt
    }
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew > $report.skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.txt

# ============================================================================
# Netlist
# ============================================================================

# Fill cells have no function and stay out of the netlist.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
write_verilog -remove_cells $fill_cells $layout_dir/final.v

# The tool in use may add checks of its own at the end, as after a stage.
if {[info exists ::env(FLOW_STAGE_HOOK)]} {
    set ::flow_stage 6_finish
    uplevel #0 [list source $::env(FLOW_STAGE_HOOK)]
}

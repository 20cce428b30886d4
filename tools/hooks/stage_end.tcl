# ============================================================================
# stage_end.tcl   laypnr's own end-of-run checks for each stage
# ============================================================================

# Under --run-record and --no-guess, laypnr ends each run with the checks
# that check_run names. A stage before legal placement and the clock tree
# can only be held to those that apply to it.
set stage_checks {
    2_1_floorplan     clocked
    2_2_pins          clocked
    2_3_taps          clocked
    2_4_pdn           power_grid
    2_5_scan_swap     clocked
    3_1_global_place  clocked
    3_2_scan_stitch   clocked
    3_3_scan_enable   clocked
    3_4_detail_place  {placement power_grid}
}
check_run [dict get $stage_checks $::flow_stage]

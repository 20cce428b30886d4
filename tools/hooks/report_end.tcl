# ============================================================================
# report_end.tcl   laypnr's end-of-run checks for reports
# ============================================================================

# Under --no-guess a run ends with the checks that check_run names. A report
# of a stage before its repair expects failing timing, so it is ended by
# the layout checks alone.
set report_checks {
    setup_causes    {placement power_grid clocked}
}
check_run [dict get $report_checks $::flow_stage]

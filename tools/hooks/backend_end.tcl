# ============================================================================
# backend_end.tcl   laypnr's end-of-run checks after placement
# ============================================================================

# Under --run-record and --no-guess, each stage after placement ends with
# the checks that check_run names for it. The finish leaves timing to the
# sign-off, because its one untimed end is the forwarded clock port.
set backend_checks {
    4_1_cts         {placement power_grid clocked}
    4_2_scan_order  {placement power_grid clocked}
    4_3_repair      {placement power_grid clocked}
    5_route         {placement power_grid routed route_violations antennas}
    5_2_eco         {placement power_grid routed route_violations antennas}
    6_finish        {placement routed}
}
check_run [dict get $backend_checks $::flow_stage]

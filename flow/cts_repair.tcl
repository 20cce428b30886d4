# ============================================================================
# cts_repair.tcl   Setup and hold repair behind the tree and the scan order
# ============================================================================

source flow/stage.tcl
source flow/checks.tcl
source flow/corners.tcl

open_clocked_stage 4_2_scan_order

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

# Hold into the macros needs 50 ps at every corner, and every scan input
# needs hold in shift, so the buffers may exceed the default cap of 20% of
# the cells. The margin covers the step from placed estimates to extracted
# wires. The scan enable tree and the macro clock buffers are dont_touch.
repair_timing -setup
repair_timing -hold -hold_margin 15 -max_buffer_percent 40

detailed_placement
check_placement -verbose
connect_supplies

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set report $layout_dir/4_3_repair
report_clock_skew > $report.skew.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report.hold.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

check_supplies    4_3_repair
check_constrained 4_3_repair

save_stage 4_3_repair

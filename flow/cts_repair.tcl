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

# The paths that fail behind the tree are long logic: cells give over 90%
# of their delay, wires and the clock the rest. Sizing and threshold swaps
# alone close them, where a repair free to buffer, or one limited to moves
# that include pin swaps and rebuilt logic, spent 1,350 to 1,600 buffers on
# the last few dozen endpoints. The second pass, with every move, mends
# whatever sizing leaves.
repair_timing -setup -skip_buffering -skip_gate_cloning -sequence {size vt_swap}
repair_timing -setup

# Hold into the macros needs 50 ps at every corner, and every scan input
# needs hold in shift, so the buffers may exceed the default cap of 20% of
# the cells. The margin covers the step from placed estimates to extracted
# wires. The scan enable tree and the macro clock buffers are dont_touch.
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

# ============================================================================
# detail_place.tcl   Port buffers, design repair and legal placement
# ============================================================================

source flow/stage.tcl
source flow/checks.tcl
open_stage 3_3_scan_enable

# Port buffers come after the stitch, because the scan inputs had no loads
# before it. The scan enable's port net belongs to its dont_touch tree,
# whose root buffer serves as its port buffer.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

check_macros      3_4_detail_place
check_supplies    3_4_detail_place
check_constrained 3_4_detail_place

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set report $layout_dir/3_4_detail_place
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.setup.txt
report_worst_slack -max
report_tns
report_design_area

save_stage 3_4_detail_place
write_def $layout_dir/placed.def

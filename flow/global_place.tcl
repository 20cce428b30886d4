# ============================================================================
# global_place.tcl   Timing-driven global placement
# ============================================================================

source flow/stage.tcl
source flow/checks.tcl
open_stage 2_5_scan_swap

global_placement -timing_driven -density $place(density) -keep_resize_below_overflow 0
estimate_parasitics -placement

check_macros    3_1_global_place
check_supplies  3_1_global_place 0
check_constrained 3_1_global_place 1

report_worst_slack -max
report_tns

save_stage 3_1_global_place

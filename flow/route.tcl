# ============================================================================
# route.tcl   Global and detailed routing, fill and supplies
# ============================================================================

source flow/stage.tcl
source flow/checks.tcl
source flow/corners.tcl

open_clocked_stage 4_3_repair
set report $layout_dir/5_route

# ============================================================================
# Global route
# ============================================================================

# Signals stay on M2 to M7, since M8 and M9 carry the supply mesh.
set_routing_layers -signal $routing(signal) -clock $routing(clock)

# M2 to M4 hold the rails and the pin access of cells and banks, and keep a
# quarter of their tracks for detailed routing. On the full netlist the
# global route used M5 and M7 least (19% and 21%), so the upper layers are
# derated least. That left 4 overflowing tracks, against 10 with a flat 25%
# and 39 with M2 at half.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

global_route -congestion_report_file $report.congestion.rpt -verbose

# ============================================================================
# Repair on global routes
# ============================================================================

estimate_parasitics -global_routing
global_route -start_incremental
repair_design

# As behind the tree, sizing comes first. A repair free to buffer added 532
# buffers here after sizing alone had mended the one failing endpoint.
repair_timing -setup -skip_buffering -skip_gate_cloning -sequence {size vt_swap}
repair_timing -setup
repair_timing -hold -hold_margin 15 -max_buffer_percent 40

# Hold buffers put in front of long or heavy nets drove them with up to
# 0.61 ns of slew at SS, against a limit of 0.32 ns; a second design repair
# rebuffers those nets.
repair_design
detailed_placement
global_route -end_incremental

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $report.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# ============================================================================
# Antennas
# ============================================================================

# The kit's LEF has no antenna rules and the library no diode, so there is
# nothing to repair (ANT-9700). The check stays to show that.
check_antennas -report_file $report.antenna.rpt

# ============================================================================
# Fill and supplies
# ============================================================================

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
connect_supplies
check_placement -verbose

check_supplies 5_route

# The database is written before any extraction, which drops the router's
# patches. The routed DEF comes from the ECO stage.
save_stage 5_route

# ============================================================================
# shift.sdc   Scan shift mode constraints of argon_tq
# ============================================================================

set_units -time ps -capacitance fF

# ============================================================================
# Clock clk
# ============================================================================

# In scan mode the divider's gate passes every pulse, so one clock shifts
# every chain and no divided clock exists.
create_clock -name clk -period 10000 [get_ports clk]

# The sign-off's typical-corner limit on clock pins is held at every corner.
set_max_transition -clock_path 60 [get_clocks clk]

# ============================================================================
# Uncertainty and derates
# ============================================================================

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have only a typical view, so their arcs carry twice the derate.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ============================================================================
# Mode
# ============================================================================

# Test mode is on for the whole shift, and scan_en stays a timed input.
set_case_analysis 1 [get_ports scan_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]

# Every port has 40% of the shift period outside the block.
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay  {*}$core -max 4000 $inputs
set_input_delay  {*}$core -min 0    $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0    $outputs

# ============================================================================
# trial.sdc   Constraints of one unit synthesized alone
# ============================================================================

set_units -time ps -capacitance fF

# ============================================================================
# Clock clk
# ============================================================================

set period 1111

set clock_port clk
if {[info exists ::env(TRIAL_CLOCK)] && $::env(TRIAL_CLOCK) ne ""} {
    set clock_port $::env(TRIAL_CLOCK)
}

create_clock -name clk -period $period [get_ports $clock_port]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Mode
# ============================================================================

set_case_analysis 0 [get_ports -quiet {scan_en scan_mode}]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

# ============================================================================
# Unit ports
# ============================================================================

# A unit's neighbours register their ports, so a third of the period covers
# the neighbour's clock-to-output and the wire between the two units.
set port_budget [expr {round($period / 3.0)}]

set data_inputs [all_inputs -no_clocks]
set_input_delay  -clock clk -max $port_budget $data_inputs
set_input_delay  -clock clk -min 0            $data_inputs
set_output_delay -clock clk -max $port_budget [all_outputs]
set_output_delay -clock clk -min 0            [all_outputs]

# ============================================================================
# func.sdc   Functional mode constraints of argon_tq
# ============================================================================

set_units -time ps -capacitance fF

# ============================================================================
# Clock clk
# ============================================================================

create_clock -name clk -period 1111 [get_ports clk]

# ============================================================================
# Clock clk_cfg and its forwarded copy
# ============================================================================

set divider_gate [get_cells -filter "ref_name =~ ICG*" u_clkdiv.*]
if {[llength $divider_gate] != 1} {
    error "func.sdc: expected one clock gate in u_clkdiv, found [llength $divider_gate]"
}
set divider_out [get_pins [get_full_name $divider_gate]/GCLK]

# The divider's gate passes every other clk pulse, so clk_cfg rises with clk
# and stays high for one clk high phase.
create_generated_clock -name clk_cfg -source [get_ports clk] -edges {1 2 5} $divider_out

# The AXI4-Lite master is clocked by the port, so its data counts from there.
create_generated_clock -name clk_cfg_out -source $divider_out -divide_by 1 [get_ports clk_cfg_out]

# The sign-off's typical-corner limit on clock pins is held at every corner.
set_max_transition -clock_path 60 [get_clocks {clk clk_cfg}]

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

# Scan is off in functional operation.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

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
set cfg  [at_mean_arrival clk_cfg_out]

proc budget {clock max patterns} {
    set inputs  {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $max $inputs
        set_input_delay {*}$clock -min 0    $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $max $outputs
        set_output_delay {*}$clock -min 0    $outputs
    }
}

# Residual and reconstruction streams, west edge
budget $core 400 resid_in_*
budget $core 450 recon_out_*

# Coefficient streams, east edge
budget $core 500 coef_in_*
budget $core 550 coef_out_*

# AXI4-Lite, timed at the pin of the forwarded clock
budget $cfg 1000 cfg_*

# Scan ports, inert in this mode
budget $core 444 {scan_en scan_mode scan_in* scan_out*}

# ============================================================================
# Asynchronous resets
# ============================================================================

set_input_delay 0 -clock clk [get_ports {rst_n rst_cfg_n}]

# Both resets are asynchronous and enter two-register synchronizers on clk,
# so the path to the first stage is bounded to one period.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n rst_cfg_n}]

# Hold is meaningless on an asynchronous input and is left out.
set_false_path -hold -from [get_ports {rst_n rst_cfg_n}]

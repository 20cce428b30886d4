# ============================================================================
# func_tt.readback.sdc   Constraints of sign-off with clock-path limits
# ============================================================================

###############################################################################
# Created by write_sdc
###############################################################################
current_design argon_tq
create_clock -name clk -period 1111.000000 [get_ports {clk}]
create_generated_clock -name clk_cfg -source [get_ports {clk}] -edges {1 2 5} [get_pins {u_clkdiv.u_cg.u_icg/GCLK}]
set_input_delay 400.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_seq.h_lock_row$_SDFFE_PP0P_/CLK}] [get_ports {resid_in_tvalid}]
set_max_transition -clock_path 60.000000 [get_clocks {clk}]
set_max_transition -clock_path 60.000000 [get_clocks {clk_cfg}]

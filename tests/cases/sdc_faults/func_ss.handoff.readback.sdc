# ============================================================================
# func_ss.handoff.readback.sdc   Hand-off constraints with one budget left out
# ============================================================================

###############################################################################
# Created by write_sdc
###############################################################################
current_design argon_tq
create_clock -name clk -period 1111.000000 [get_ports {clk}]
set_input_delay 400.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_array_h.acc[0][0]$_DFF_P_/CLK}] [get_ports {resid_in_tvalid}]

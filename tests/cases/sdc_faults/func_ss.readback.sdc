# ============================================================================
# func_ss.readback.sdc   Constraints of sign-off as read back
# ============================================================================

###############################################################################
# Created by write_sdc
###############################################################################
current_design argon_tq
create_clock -name clk -period 1111.000000 [get_ports {clk}]
set_input_delay 400.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_seq.h_lock_row$_SDFFE_PP0P_/CLK}] [get_ports {resid_in_tvalid}]
set_input_delay 1000.000000 -clock [get_clocks {clk_cfg_out}] -max -add_delay [get_ports {cfg_wdata[0]}]

# ============================================================================
# settings.tcl   Layout settings of argon_tq by stage
# ============================================================================

# ============================================================================
# Design
# ============================================================================

set design(top)     argon_tq
set design(threads) 4
set design(sdc)     constraints/func.sdc

# ============================================================================
# Floorplan
# ============================================================================

# The outline was fixed at RTL freeze from the scan netlist's area at 54%
# utilization and a 1.6:1 die.
set floorplan(utilization)    0.54
set floorplan(aspect)         1.6
set floorplan(core_width)     254.880
set floorplan(core_height)    158.49
set floorplan(core_margin)    1.08
set floorplan(channel)        10.8
set floorplan(centre_channel) 12.96
set floorplan(list_channel)   16.2
set floorplan(halo_x)         1.08
set floorplan(halo_y)         0.54
set floorplan(min_row)        1.08
set floorplan(pin_via_layers) {M3 M5}

# Units whose macros stand against each edge
set floorplan(north_banks)    u_tbuf_fwd
set floorplan(south_banks)    u_tbuf_inv
set floorplan(north_list)     u_slist_q
set floorplan(south_list)     u_slist_dq

# ============================================================================
# Pins
# ============================================================================

set pins(west)              {resid_in_* recon_out_*}
set pins(east)              {coef_in_* coef_out_*}
set pins(north)             {cfg_* clk clk_cfg_out rst_n rst_cfg_n scan_en scan_mode}
set pins(scan)              {scan_in* scan_out*}
set pins(side_layers)       {M4 M6}
set pins(north_layers)      {M5 M7}
set pins(span)              0.6

# ============================================================================
# Taps
# ============================================================================

set taps(master) TAPCELL_ASAP7_75t_R
set taps(pitch)  25.0

# ============================================================================
# Power grid
# ============================================================================

set grid(rail_width)    0.018
set grid(m5_width)      0.12
set grid(m5_spacing)    0.072
set grid(m5_pitch)      5.4
set grid(m6_width)      0.288
set grid(m6_spacing)    0.096
set grid(m6_pitch)      5.4
# The rules allow horizontal M7 at most 0.64 um wide, so the M7 straps are
# narrow and as dense as the mesh.
set grid(m7_width)      0.544
set grid(m7_pitch)      5.4
set grid(mesh_width)    1.6
set grid(mesh_pitch)    5.4
set grid(macro_width)   0.12
set grid(macro_pitch)   1.08
set grid(m6_m7_cut)     0.078
set grid(m8_m9_cut)     0.114

# ============================================================================
# Routing
# ============================================================================

set routing(signal) M2-M7
set routing(clock)  M4-M7
set routing(top)    M7

# ============================================================================
# Scan
# ============================================================================

set scan(chains)   8
set scan(excluded) {u_rst_core.* u_rst_cfg.*}
set scan(enable)   scan_en
set scan(in)       scan_in
set scan(out)      scan_out

# ============================================================================
# Placement
# ============================================================================

set place(density) 0.62

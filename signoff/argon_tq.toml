# ============================================================================
# argon_tq.toml   Sign-off configuration of the argon_tq block
# ============================================================================

include = "signoff/argon_tq.limits.toml"
design  = "design.json"

[files]
synth = "build/impl/synth/synth.v"
def   = "build/impl/layout/routed.def"
gds   = "build/impl/layout/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# The scan ports carry no function in this mode, and keep the shift mode's
# share of the period.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, and both have a low bit of 0"

[[allow]]
what   = "unread_input"
names  = ["cfg_awprot", "cfg_arprot"]
reason = "the AXI4-Lite protection bits carry no function in this block"

# ============================================================================
# Resets
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the block reset is asynchronous at the pin and is sampled by u_rst_core and u_rst_cfg"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_cfg_n"]
reason = "the configuration reset is asynchronous at the pin and is sampled by u_rst_cfg"

# ============================================================================
# Power
# ============================================================================

# The feed points are the ends of the M9 straps on the die edge, where the
# codec core's mesh continues. The two lists below are written by
# scripts/power_sources.tcl from the routed database (make power-sources),
# and follow the outline, which is fixed at RTL freeze.
[power]
sources.VDD = [["M9", 17.280, 0.800], ["M9", 17.280, 160.930], ["M9", 38.880, 0.800], ["M9", 38.880, 160.930], ["M9", 60.480, 0.800], ["M9", 60.480, 160.930], ["M9", 82.080, 0.800], ["M9", 82.080, 160.930], ["M9", 103.680, 0.800], ["M9", 103.680, 160.930], ["M9", 125.280, 0.800], ["M9", 125.280, 160.930], ["M9", 146.880, 0.800], ["M9", 146.880, 160.930], ["M9", 168.480, 0.800], ["M9", 168.480, 160.930], ["M9", 190.080, 0.800], ["M9", 190.080, 160.930], ["M9", 211.680, 0.800], ["M9", 211.680, 160.930], ["M9", 233.280, 0.800], ["M9", 233.280, 160.930], ["M9", 254.880, 0.800], ["M9", 254.880, 160.930]]
sources.VSS = [["M9", 6.480, 0.800], ["M9", 6.480, 160.930], ["M9", 28.080, 0.800], ["M9", 28.080, 160.930], ["M9", 49.680, 0.800], ["M9", 49.680, 160.930], ["M9", 71.280, 0.800], ["M9", 71.280, 160.930], ["M9", 92.880, 0.800], ["M9", 92.880, 160.930], ["M9", 114.480, 0.800], ["M9", 114.480, 160.930], ["M9", 136.080, 0.800], ["M9", 136.080, 160.930], ["M9", 157.680, 0.800], ["M9", 157.680, 160.930], ["M9", 179.280, 0.800], ["M9", 179.280, 160.930], ["M9", 200.880, 0.800], ["M9", 200.880, 160.930], ["M9", 222.480, 0.800], ["M9", 222.480, 160.930], ["M9", 244.080, 0.800], ["M9", 244.080, 160.930]]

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
sources.VDD = [["M9", 5.130, 0.800], ["M9", 5.130, 160.930], ["M9", 10.530, 0.800], ["M9", 10.530, 160.930], ["M9", 15.930, 0.800], ["M9", 15.930, 160.930], ["M9", 21.330, 0.800], ["M9", 21.330, 160.930], ["M9", 26.730, 0.800], ["M9", 26.730, 160.930], ["M9", 32.130, 0.800], ["M9", 32.130, 160.930], ["M9", 37.530, 0.800], ["M9", 37.530, 160.930], ["M9", 42.930, 0.800], ["M9", 42.930, 160.930], ["M9", 48.330, 0.800], ["M9", 48.330, 160.930], ["M9", 53.730, 0.800], ["M9", 53.730, 160.930], ["M9", 59.130, 0.800], ["M9", 59.130, 160.930], ["M9", 64.530, 0.800], ["M9", 64.530, 160.930], ["M9", 69.930, 0.800], ["M9", 69.930, 160.930], ["M9", 75.330, 0.800], ["M9", 75.330, 160.930], ["M9", 80.730, 0.800], ["M9", 80.730, 160.930], ["M9", 86.130, 0.800], ["M9", 86.130, 160.930], ["M9", 91.530, 0.800], ["M9", 91.530, 160.930], ["M9", 96.930, 0.800], ["M9", 96.930, 160.930], ["M9", 102.330, 0.800], ["M9", 102.330, 160.930], ["M9", 107.730, 0.800], ["M9", 107.730, 160.930], ["M9", 113.130, 0.800], ["M9", 113.130, 160.930], ["M9", 118.530, 0.800], ["M9", 118.530, 160.930], ["M9", 123.930, 0.800], ["M9", 123.930, 160.930], ["M9", 129.330, 0.800], ["M9", 129.330, 160.930], ["M9", 134.730, 0.800], ["M9", 134.730, 160.930], ["M9", 140.130, 0.800], ["M9", 140.130, 160.930], ["M9", 145.530, 0.800], ["M9", 145.530, 160.930], ["M9", 150.930, 0.800], ["M9", 150.930, 160.930], ["M9", 156.330, 0.800], ["M9", 156.330, 160.930], ["M9", 161.730, 0.800], ["M9", 161.730, 160.930], ["M9", 167.130, 0.800], ["M9", 167.130, 160.930], ["M9", 172.530, 0.800], ["M9", 172.530, 160.930], ["M9", 177.930, 0.800], ["M9", 177.930, 160.930], ["M9", 183.330, 0.800], ["M9", 183.330, 160.930], ["M9", 188.730, 0.800], ["M9", 188.730, 160.930], ["M9", 194.130, 0.800], ["M9", 194.130, 160.930], ["M9", 199.530, 0.800], ["M9", 199.530, 160.930], ["M9", 204.930, 0.800], ["M9", 204.930, 160.930], ["M9", 210.330, 0.800], ["M9", 210.330, 160.930], ["M9", 215.730, 0.800], ["M9", 215.730, 160.930], ["M9", 221.130, 0.800], ["M9", 221.130, 160.930], ["M9", 226.530, 0.800], ["M9", 226.530, 160.930], ["M9", 231.930, 0.800], ["M9", 231.930, 160.930], ["M9", 237.330, 0.800], ["M9", 237.330, 160.930], ["M9", 242.730, 0.800], ["M9", 242.730, 160.930], ["M9", 248.130, 0.800], ["M9", 248.130, 160.930], ["M9", 253.530, 0.800], ["M9", 253.530, 160.930]]
sources.VSS = [["M9", 2.430, 0.800], ["M9", 2.430, 160.930], ["M9", 7.830, 0.800], ["M9", 7.830, 160.930], ["M9", 13.230, 0.800], ["M9", 13.230, 160.930], ["M9", 18.630, 0.800], ["M9", 18.630, 160.930], ["M9", 24.030, 0.800], ["M9", 24.030, 160.930], ["M9", 29.430, 0.800], ["M9", 29.430, 160.930], ["M9", 34.830, 0.800], ["M9", 34.830, 160.930], ["M9", 40.230, 0.800], ["M9", 40.230, 160.930], ["M9", 45.630, 0.800], ["M9", 45.630, 160.930], ["M9", 51.030, 0.800], ["M9", 51.030, 160.930], ["M9", 56.430, 0.800], ["M9", 56.430, 160.930], ["M9", 61.830, 0.800], ["M9", 61.830, 160.930], ["M9", 67.230, 0.800], ["M9", 67.230, 160.930], ["M9", 72.630, 0.800], ["M9", 72.630, 160.930], ["M9", 78.030, 0.800], ["M9", 78.030, 160.930], ["M9", 83.430, 0.800], ["M9", 83.430, 160.930], ["M9", 88.830, 0.800], ["M9", 88.830, 160.930], ["M9", 94.230, 0.800], ["M9", 94.230, 160.930], ["M9", 99.630, 0.800], ["M9", 99.630, 160.930], ["M9", 105.030, 0.800], ["M9", 105.030, 160.930], ["M9", 110.430, 0.800], ["M9", 110.430, 160.930], ["M9", 115.830, 0.800], ["M9", 115.830, 160.930], ["M9", 121.230, 0.800], ["M9", 121.230, 160.930], ["M9", 126.630, 0.800], ["M9", 126.630, 160.930], ["M9", 132.030, 0.800], ["M9", 132.030, 160.930], ["M9", 137.430, 0.800], ["M9", 137.430, 160.930], ["M9", 142.830, 0.800], ["M9", 142.830, 160.930], ["M9", 148.230, 0.800], ["M9", 148.230, 160.930], ["M9", 153.630, 0.800], ["M9", 153.630, 160.930], ["M9", 159.030, 0.800], ["M9", 159.030, 160.930], ["M9", 164.430, 0.800], ["M9", 164.430, 160.930], ["M9", 169.830, 0.800], ["M9", 169.830, 160.930], ["M9", 175.230, 0.800], ["M9", 175.230, 160.930], ["M9", 180.630, 0.800], ["M9", 180.630, 160.930], ["M9", 186.030, 0.800], ["M9", 186.030, 160.930], ["M9", 191.430, 0.800], ["M9", 191.430, 160.930], ["M9", 196.830, 0.800], ["M9", 196.830, 160.930], ["M9", 202.230, 0.800], ["M9", 202.230, 160.930], ["M9", 207.630, 0.800], ["M9", 207.630, 160.930], ["M9", 213.030, 0.800], ["M9", 213.030, 160.930], ["M9", 218.430, 0.800], ["M9", 218.430, 160.930], ["M9", 223.830, 0.800], ["M9", 223.830, 160.930], ["M9", 229.230, 0.800], ["M9", 229.230, 160.930], ["M9", 234.630, 0.800], ["M9", 234.630, 160.930], ["M9", 240.030, 0.800], ["M9", 240.030, 160.930], ["M9", 245.430, 0.800], ["M9", 245.430, 160.930], ["M9", 250.830, 0.800], ["M9", 250.830, 160.930], ["M9", 256.230, 0.800], ["M9", 256.230, 160.930]]

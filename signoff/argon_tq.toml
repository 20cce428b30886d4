# ============================================================================
# argon_tq.toml   Sign-off configuration of the argon_tq block
# ============================================================================

include = "signoff/argon_tq.limits.toml"
design  = "design.json"

# Every tool's time-out is multiplied by eight. The limit should be at
# least four times a tool's time in a record run on this machine: twice for
# margin, and 2.1 for the slowest machine of this kind seen so far, which
# ran a gate-level run 2.1 times slower (Tool run times in a full sign-off).
# The command prints a tool's base limit only when the tool runs over it,
# and a run over its limit fails its check, so an unknown limit can hide no
# pass. Known limits, against the release 2.1 record run:
#
#   tool                      base    x8       record   margin
#   rtl check's RTL reader     900 s  7,200 s  1,639 s  4.4
#   gate-level run           1,200 s  9,600 s    741 s  13.0
#
# The slowest gate-level run of release 2.0 took 1,920 s, a margin of 5.0.
#
# The limits of the timing audits and sessions, power, IR drop, DRC,
# routing, mutant and equivalence runs have never been printed, so their
# margin is not known. Times of each record run: the sign-off record of
# its release, section 3.
patience = 8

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
reason = "the flops are swapped for scan flops after the floorplan and stitched by position after global placement; the scan enable gets its own buffer tree before detailed placement, and behind the clock tree the chains are stitched again by leaf and clock arrival"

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
sources.VDD = [["M9", 5.130, 0.800], ["M9", 5.130, 159.850], ["M9", 10.530, 0.800], ["M9", 10.530, 159.850], ["M9", 15.930, 0.800], ["M9", 15.930, 159.850], ["M9", 21.330, 0.800], ["M9", 21.330, 159.850], ["M9", 26.730, 0.800], ["M9", 26.730, 159.850], ["M9", 32.130, 0.800], ["M9", 32.130, 159.850], ["M9", 37.530, 0.800], ["M9", 37.530, 159.850], ["M9", 42.930, 0.800], ["M9", 42.930, 159.850], ["M9", 48.330, 0.800], ["M9", 48.330, 159.850], ["M9", 53.730, 0.800], ["M9", 53.730, 159.850], ["M9", 59.130, 0.800], ["M9", 59.130, 159.850], ["M9", 64.530, 0.800], ["M9", 64.530, 159.850], ["M9", 69.930, 0.800], ["M9", 69.930, 159.850], ["M9", 75.330, 0.800], ["M9", 75.330, 159.850], ["M9", 80.730, 0.800], ["M9", 80.730, 159.850], ["M9", 86.130, 0.800], ["M9", 86.130, 159.850], ["M9", 91.530, 0.800], ["M9", 91.530, 159.850], ["M9", 96.930, 0.800], ["M9", 96.930, 159.850], ["M9", 102.330, 0.800], ["M9", 102.330, 159.850], ["M9", 107.730, 0.800], ["M9", 107.730, 159.850], ["M9", 113.130, 0.800], ["M9", 113.130, 159.850], ["M9", 118.530, 0.800], ["M9", 118.530, 159.850], ["M9", 123.930, 0.800], ["M9", 123.930, 159.850], ["M9", 129.330, 0.800], ["M9", 129.330, 159.850], ["M9", 134.730, 0.800], ["M9", 134.730, 159.850], ["M9", 140.130, 0.800], ["M9", 140.130, 159.850], ["M9", 145.530, 0.800], ["M9", 145.530, 159.850], ["M9", 150.930, 0.800], ["M9", 150.930, 159.850], ["M9", 156.330, 0.800], ["M9", 156.330, 159.850], ["M9", 161.730, 0.800], ["M9", 161.730, 159.850], ["M9", 167.130, 0.800], ["M9", 167.130, 159.850], ["M9", 172.530, 0.800], ["M9", 172.530, 159.850], ["M9", 177.930, 0.800], ["M9", 177.930, 159.850], ["M9", 183.330, 0.800], ["M9", 183.330, 159.850], ["M9", 188.730, 0.800], ["M9", 188.730, 159.850], ["M9", 194.130, 0.800], ["M9", 194.130, 159.850], ["M9", 199.530, 0.800], ["M9", 199.530, 159.850], ["M9", 204.930, 0.800], ["M9", 204.930, 159.850], ["M9", 210.330, 0.800], ["M9", 210.330, 159.850], ["M9", 215.730, 0.800], ["M9", 215.730, 159.850], ["M9", 221.130, 0.800], ["M9", 221.130, 159.850], ["M9", 226.530, 0.800], ["M9", 226.530, 159.850], ["M9", 231.930, 0.800], ["M9", 231.930, 159.850], ["M9", 237.330, 0.800], ["M9", 237.330, 159.850], ["M9", 242.730, 0.800], ["M9", 242.730, 159.850], ["M9", 248.130, 0.800], ["M9", 248.130, 159.850], ["M9", 253.530, 0.800], ["M9", 253.530, 159.850]]
sources.VSS = [["M9", 2.430, 0.800], ["M9", 2.430, 159.850], ["M9", 7.830, 0.800], ["M9", 7.830, 159.850], ["M9", 13.230, 0.800], ["M9", 13.230, 159.850], ["M9", 18.630, 0.800], ["M9", 18.630, 159.850], ["M9", 24.030, 0.800], ["M9", 24.030, 159.850], ["M9", 29.430, 0.800], ["M9", 29.430, 159.850], ["M9", 34.830, 0.800], ["M9", 34.830, 159.850], ["M9", 40.230, 0.800], ["M9", 40.230, 159.850], ["M9", 45.630, 0.800], ["M9", 45.630, 159.850], ["M9", 51.030, 0.800], ["M9", 51.030, 159.850], ["M9", 56.430, 0.800], ["M9", 56.430, 159.850], ["M9", 61.830, 0.800], ["M9", 61.830, 159.850], ["M9", 67.230, 0.800], ["M9", 67.230, 159.850], ["M9", 72.630, 0.800], ["M9", 72.630, 159.850], ["M9", 78.030, 0.800], ["M9", 78.030, 159.850], ["M9", 83.430, 0.800], ["M9", 83.430, 159.850], ["M9", 88.830, 0.800], ["M9", 88.830, 159.850], ["M9", 94.230, 0.800], ["M9", 94.230, 159.850], ["M9", 99.630, 0.800], ["M9", 99.630, 159.850], ["M9", 105.030, 0.800], ["M9", 105.030, 159.850], ["M9", 110.430, 0.800], ["M9", 110.430, 159.850], ["M9", 115.830, 0.800], ["M9", 115.830, 159.850], ["M9", 121.230, 0.800], ["M9", 121.230, 159.850], ["M9", 126.630, 0.800], ["M9", 126.630, 159.850], ["M9", 132.030, 0.800], ["M9", 132.030, 159.850], ["M9", 137.430, 0.800], ["M9", 137.430, 159.850], ["M9", 142.830, 0.800], ["M9", 142.830, 159.850], ["M9", 148.230, 0.800], ["M9", 148.230, 159.850], ["M9", 153.630, 0.800], ["M9", 153.630, 159.850], ["M9", 159.030, 0.800], ["M9", 159.030, 159.850], ["M9", 164.430, 0.800], ["M9", 164.430, 159.850], ["M9", 169.830, 0.800], ["M9", 169.830, 159.850], ["M9", 175.230, 0.800], ["M9", 175.230, 159.850], ["M9", 180.630, 0.800], ["M9", 180.630, 159.850], ["M9", 186.030, 0.800], ["M9", 186.030, 159.850], ["M9", 191.430, 0.800], ["M9", 191.430, 159.850], ["M9", 196.830, 0.800], ["M9", 196.830, 159.850], ["M9", 202.230, 0.800], ["M9", 202.230, 159.850], ["M9", 207.630, 0.800], ["M9", 207.630, 159.850], ["M9", 213.030, 0.800], ["M9", 213.030, 159.850], ["M9", 218.430, 0.800], ["M9", 218.430, 159.850], ["M9", 223.830, 0.800], ["M9", 223.830, 159.850], ["M9", 229.230, 0.800], ["M9", 229.230, 159.850], ["M9", 234.630, 0.800], ["M9", 234.630, 159.850], ["M9", 240.030, 0.800], ["M9", 240.030, 159.850], ["M9", 245.430, 0.800], ["M9", 245.430, 159.850], ["M9", 250.830, 0.800], ["M9", 250.830, 159.850]]

# ============================================================================
# Faults of the project's own checks
# ============================================================================

# Each fault is planted in the copy's own build, and every file is replaced
# by a new one, never written in place, so that no file of another build is
# changed through a link. Where a check runs from make, -o holds the kit and
# the layout file it reads as built, so that make runs only the check and the
# reports it reads, whatever the file dates of the copy.

[[fault]]
name    = "scan_inputs_exchanged"
build   = "tclsh tests/cases/break_scan_chain.tcl swap build/impl/layout/final.v build/impl/layout/final.v.fault && mv build/impl/layout/final.v.fault build/impl/layout/final.v && rm -rf build/impl/scan build/impl/reset"
command = "make -o build/kit/kit.tcl -o build/impl/layout/final.v check-scan"
says    = "scan flops are on no chain"
needs   = ["build/impl/layout/final.v"]

# The chain stays whole in the netlist, so only the shift simulation sees it.
[[fault]]
name    = "scan_enable_tied_low"
build   = "tclsh tests/cases/break_scan_chain.tcl enable build/impl/layout/final.v build/impl/layout/final.v.fault && mv build/impl/layout/final.v.fault build/impl/layout/final.v && rm -rf build/impl/scan build/impl/reset"
command = "make -o build/kit/kit.tcl -o build/impl/layout/final.v check-scan"
says    = "scan_tb: 1 of 8 chains failed"
needs   = ["build/impl/layout/final.v"]

[[fault]]
name    = "port_register_unreset"
build   = "tclsh tests/cases/cut_port_reset.tcl build/impl/layout/final.v coef_out_tvalid build/impl/layout/final.v.fault && mv build/impl/layout/final.v.fault build/impl/layout/final.v && rm -rf build/impl/scan build/impl/reset"
command = "make -o build/kit/kit.tcl -o build/impl/layout/final.v check-reset"
says    = "coef_out_tvalid is x"
needs   = ["build/impl/layout/final.v"]

[[fault]]
name    = "slvt_cell"
build   = "sed -i '0,/_ASAP7_75t_L /s//_ASAP7_75t_SL /' build/impl/layout/final.v"
command = "tclsh scripts/check_vt_count.tcl build/impl/layout/final.v fakeregfile_128x64 fakeram_256x64"
says    = "FAIL 1 SLVT"
needs   = ["build/impl/layout/final.v"]

# The report is written first and then damaged, and make leaves it as it is
# because it is newer than all it is made from.
[[fault]]
name    = "utilization_over"
build   = "make -o build/kit/kit.tcl -o build/impl/layout/2_5_scan_swap.odb build/impl/checks/utilization.rpt && tclsh tests/cases/grow_utilization.tcl build/impl/checks/utilization.rpt 1.15"
command = "make -o build/kit/kit.tcl -o build/impl/layout/2_5_scan_swap.odb check-utilization"
says    = "is more than 2.00 points from 54.00%"
needs   = ["build/impl/layout/2_5_scan_swap.odb"]

[[fault]]
name    = "utilization_report_cut"
build   = "make -o build/kit/kit.tcl -o build/impl/layout/2_5_scan_swap.odb build/impl/checks/utilization.rpt && sed -i '/^end$/d' build/impl/checks/utilization.rpt"
command = "make -o build/kit/kit.tcl -o build/impl/layout/2_5_scan_swap.odb check-utilization"
says    = "has no end line"
needs   = ["build/impl/layout/2_5_scan_swap.odb"]

# FN keeps the macro's box and mirrors its pins to the east edge.
[[fault]]
name    = "scaling_list_flipped"
build   = "sed -i 's/^\\( *- u_slist_q\\.u_ram fakeram_256x64 + FIXED ( [0-9]* [0-9]* )\\) N ;/\\1 FN ;/' build/impl/layout/placed.def"
command = "DEF=build/impl/layout/placed.def STAGE=placed openroad -exit scripts/check_floorplan.tcl"
says    = "u_slist_q.u_ram faces east, not west"
needs   = ["build/impl/layout/placed.def"]

[[fault]]
name    = "residual_pin_east"
build   = "sed -i '/^ *- resid_in_tvalid + NET/,/PLACED/ s/PLACED ( [0-9]* \\([0-9]*\\) )/PLACED ( 258510 \\1 )/' build/impl/layout/placed.def"
command = "DEF=build/impl/layout/placed.def STAGE=placed openroad -exit scripts/check_floorplan.tcl"
says    = "resid_in_tvalid on the east edge, planned on the west edge"
needs   = ["build/impl/layout/placed.def"]

# ============================================================================
# Extra benches
# ============================================================================

# Encode units whose rows change between 16 and 64 points under slow
# sinks, so that a fold 2 sum of the row array waits for its slot.
[[extra_bench]]
top      = "width_mix_tb"
files    = ["tb/tq_model_pkg.sv", "tb/tq_bench_pkg.sv", "tb/stream_source.sv", "tb/stream_sink.sv",
            "tb/axi_lite_master.sv", "tests/extra/width_mix_tb.sv"]
plusargs = ["+seed=1 +ready=20", "+seed=2 +ready=10"]

# Mode changes and configuration resets at each offset from a start on the
# other port, encode input that pauses inside the next unit's row, and an
# output sink that waits for the same unit's TLAST on the other output.
[[extra_bench]]
top      = "hang_tb"
files    = ["tb/tq_model_pkg.sv", "tb/tq_bench_pkg.sv", "tb/stream_source.sv", "tb/stream_sink.sv",
            "tb/axi_lite_master.sv", "tests/extra/hang_tb.sv"]
plusargs = ["+test=mode_switch_enc_to_dec", "+test=mode_switch_dec_to_enc", "+test=cfg_reset_switch",
            "+test=recon_pause", "+test=mode_mix +seed=1", "+test=mode_mix +seed=2", "+test=mode_mix +seed=3",
            "+test=sink_cross_wait"]

# ============================================================================
# synth.tcl   Synthesis of the block with gatesyn
# ============================================================================

# gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_FOLDER
if {[llength $argv] != 4} {
    error "usage: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_FOLDER"
}
lassign $argv top file_list sdc out
file mkdir $out

source build/kit/kit.tcl

# The netlist is the same at any thread count, so a shared machine may set
# SYNTH_THREADS lower.
set threads 4
if {[info exists ::env(SYNTH_THREADS)] && $::env(SYNTH_THREADS) ne ""} {
    set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# Slow corner, LVT and RVT, SLVT barred. The cells come first because the
# first library sets the time unit, and the macros' library is in ns.
read_liberty -dont_use $::kit(dont_use,synth) {*}$::kit(lib,ss)
read_liberty {*}$::kit(lib,macros)

lassign $::kit(tie) tie_high high_pin tie_low low_pin
set_tie_cells -high [list $tie_high $high_pin] -low [list $tie_low $low_pin]

# ============================================================================
# Design
# ============================================================================

set channel [open $file_list]
set sources [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel

# Registers keep their names and polarity, so that the equivalence check and
# the scan swap find every one of them. Choices whose arms agree are built
# as gates where the cells would otherwise give x from power-up (FLOW-064),
# so that four-state simulations of the netlist match the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

# Trial runs may keep the submodules as levels (SYNTH_LEVELS=all), so that
# their cells can be counted by part. Logic is still optimised across the
# levels, and modules without registers are then folded into their parents,
# so such modules are named after the word all to keep their own borders.
set levels ""
if {[info exists ::env(SYNTH_LEVELS)]} {
    set levels $::env(SYNTH_LEVELS)
}
if {[llength $levels]} {
    if {[lindex $levels 0] ne "all"} {
        error "synth.tcl: SYNTH_LEVELS must be empty or begin with all, not '$levels'"
    }
    set_keep_hierarchy -all -across
    if {[llength $levels] > 1} {
        set_keep_hierarchy {*}[lrange $levels 1 end]
    }
}

read_rtl -top $top {*}$sources
link_design $top

# The wrappers' clock gates stay as instantiated, even where always enabled.
set clock_gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc

# ============================================================================
# Synthesis
# ============================================================================

# Register enables become kit clock gates where four or more bits share one,
# which replaces a multiplexer in front of every such bit.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

synthesize -effort medium -stages $out/stages

report_results                     > $out/results.txt
report_cell_usage                  > $out/cell_usage.txt
report_checks -path_count 20       > $out/checks.txt
report_estimate                    > $out/estimate.txt
write_register_record -stored        $out/registers.tsv
write_netlist                        $out/synth.v

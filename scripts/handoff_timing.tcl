# ============================================================================
# handoff_timing.tcl   Worst slacks of one mode and corner
# ============================================================================

# Run by the timer with LAYOUT_DIR, CORNER (ss, tt or ff), SDC and OUT in
# the environment, and READBACK for the constraints as the timer holds them.
# The session follows sign-off: the routed DEF, the flow's parasitics, the
# clock tree marked as built, and every clock propagated.
source build/kit/kit.tcl

set corner [string tolower $::env(CORNER)]
set layout $::env(LAYOUT_DIR)
set sdc    $::env(SDC)
if {![info exists ::kit(lib,$corner)]} { error "handoff_timing: no libraries for corner $corner" }

foreach lib [concat $::kit(lib,$corner) $::kit(lib,macros)] { read_liberty $lib }
read_lef $::kit(lef,tech)
foreach lef [concat $::kit(lef,cells) $::kit(lef,macros)] { read_lef $lef }
read_def $layout/routed.def
read_spef $layout/final.spef

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

puts "handoff_timing: reading $sdc"
read_sdc $sdc
puts "handoff_timing: read $sdc"

foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# The parasitics are read again, because a load set after the first arrival
# was asked for reaches the reduced nets only then.
read_spef $layout/final.spef

set_cmd_units -time ps -capacitance fF
if {[info exists ::env(READBACK)]} {
    write_sdc -no_timestamp -digits 6 $::env(READBACK)
}

# ============================================================================
# Figures
# ============================================================================

proc ps {seconds} { format %.3f [sta::time_sta_ui $seconds] }

set channel [open $::env(OUT) w]
puts $channel "corner $corner"
puts $channel "sdc $sdc"
puts $channel "setup [ps [sta::worst_slack_cmd max]]"
puts $channel "hold [ps [sta::worst_slack_cmd min]]"

# Clock arrival at the flops of every clock that a port budget counts from,
# for the choice of one reference register across the corners
set referenced {}
if {[info exists ::env(READBACK)]} {
    set readback [open $::env(READBACK)]
    foreach line [split [read $readback] \n] {
        if {[regexp {_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin} $line -> clock]} {
            dict set referenced $clock 1
        }
    }
    close $readback
}
foreach clock [dict keys $referenced] {
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {![regexp {^(DFF|SDF)} $cell]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        puts $channel [format "arrival %s %.3f %.3f %s" $clock $early $late [get_full_name $pin]]
        incr count
    }
    if {!$count} { error "handoff_timing: no flop is clocked by $clock" }
}
puts $channel "end"
close $channel

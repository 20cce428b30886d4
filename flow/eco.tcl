# ============================================================================
# eco.tcl   Timing and limit repair on the routed block
# ============================================================================

source flow/stage.tcl
source flow/checks.tcl
source flow/corners.tcl

open_clocked_stage 5_route
set report $layout_dir/5_2_eco
set block  [ord::get_db_block]

set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Hold is repaired to 6 ps, the most that hold inside a block was seen to
# lose when the block is timed flat in a top.
set hold_margin 6.0

# ============================================================================
# Procedures
# ============================================================================

# Both modes at both corners, on wires extracted afresh
proc measure {stage} {
    extract_parasitics -ext_model_file $::kit(platform)/rcx_patterns.rules
    write_spef $::report.spef
    foreach {mode sdc} $::modes {
        foreach corner {slow fast} { read_spef -corner ${mode}_$corner $::report.spef }
    }

    foreach {mode sdc} $::modes {
        foreach corner {slow fast} {
            set ::slack($stage,$mode,$corner,setup) [worst_slack ${mode}_$corner max]
            set ::slack($stage,$mode,$corner,hold)  [worst_slack ${mode}_$corner min]
        }
    }
    foreach limit {slew capacitance fanout} {
        set ::violations($stage,$limit) [sta::max_${limit}_violation_count]
    }
}

proc worst_slack {scene delay} {
    set ends [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "eco: no timed path in scene $scene" }
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Hold ends under the margin, as scene, endpoint, startpoint and slack
proc hold_misses {} {
    set misses {}
    foreach {mode sdc} $::modes {
        foreach corner {slow fast} {
            set ends [find_timing_paths -scenes ${mode}_$corner -path_delay min -slack_max $::hold_margin \
                          -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
            foreach end $ends {
                lappend misses [list ${mode}_$corner [get_full_name [get_property $end endpoint]] \
                                    [get_full_name [get_property $end startpoint]] [get_property $end slack]]
            }
        }
    }
    return $misses
}

proc end_slack {scene name} {
    set objects [get_pins -quiet $name]
    if {![llength $objects]} { set objects [get_ports -quiet $name] }
    if {![llength $objects]} { return "gone" }
    set ends [find_timing_paths -scenes $scene -path_delay min -to $objects]
    if {![llength $ends]} { error "eco: no hold path to $name in scene $scene" }
    return [format %.2f [get_property [lindex $ends 0] slack]]
}

# Master and place of every cell but fill
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::fill_cells} continue
        dict set states [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc wired_nets {} {
    set names {}
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend names [$net getName] }
    }
    return $names
}

# ============================================================================
# Timing before repair
# ============================================================================

measure before
foreach {mode sdc} $modes {
    foreach corner {slow fast} {
        puts [format "eco: before %-5s %-4s setup %8.2f ps  hold %8.2f ps" $mode $corner \
                  $slack(before,$mode,$corner,setup) $slack(before,$mode,$corner,hold)]
    }
}
puts "eco: before $violations(before,slew) slew, $violations(before,capacitance) capacitance\
      and $violations(before,fanout) fanout violations"
puts "eco: hold margin $hold_margin ps"
set misses_before [hold_misses]

# ============================================================================
# Repair
# ============================================================================

set cells_before [cell_states]
set wired_before [wired_nets]

# The repair runs as a trial, so that a pass that changes no cell leaves the
# routed database exactly as it was, fill and wires included.
begin_trial
remove_fillers
global_route -start_incremental

repair_design

# Setup repair only sizes and buffers, so every change is a new or resized
# cell that the legalization and reroute below can follow.
repair_timing -setup -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -skip_cell_moves

# Only the ends under the margin are repaired. Without -hold_missed_only
# the repair put 450 to 980 buffers on paths that already met the margin.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves

# ============================================================================
# Changed cells and nets
# ============================================================================

set cells_after [cell_states]
set added   {}
set resized {}
set moved   {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
        lappend resized $name
    } elseif {[dict get $cells_before $name] ne $state} {
        lappend moved $name
    }
}
set removed {}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} { lappend removed $name }
}
if {[llength $removed]} {
    error "eco: repair removed [llength $removed] cells, such as [lrange $removed 0 4], whose nets are not followed"
}

set changed [dict create]
foreach name [concat $added $resized $moved] { dict set changed $name 1 }
set touched [dict create]
foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
# A repair can strip the wires of a net that it then leaves as it was.
set unwired 0
foreach name $wired_before {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && ![dict exists $touched $name]} {
        dict set touched $name 1
        incr unwired
    }
}

set channel [open $report.changes.txt w]
puts $channel "# cell  change  master"
foreach name $added   { puts $channel "$name  added  [lindex [dict get $cells_after $name] 0]" }
foreach name $resized {
    puts $channel "$name  resized  [lindex [dict get $cells_before $name] 0] -> [lindex [dict get $cells_after $name] 0]"
}
foreach name $moved   { puts $channel "$name  moved  [lindex [dict get $cells_after $name] 0]" }
close $channel
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, listed in $report.changes.txt"

# ============================================================================
# Legalization and reroute
# ============================================================================

if {![dict size $changed] && !$unwired} {
    global_route -end_incremental
    end_trial -undo
    puts "eco: no cell needed repair, so the routed database is written unchanged"
} else {
    end_trial -keep
    puts "eco: [dict size $touched] nets to reroute, $unwired of them only stripped by the repair"

    # Unchanged cells are locked, so that only new and resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental

    detailed_route -output_drc $report.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

    filler_placement $fill_cells
    connect_supplies
    check_placement -verbose
    check_supplies 5_2_eco
}

# The database and DEF are written before the extraction below, which drops
# the router's patches.
save_stage 5_2_eco
write_def $layout_dir/routed.def

# ============================================================================
# Timing after repair
# ============================================================================

measure after
foreach {mode sdc} $modes {
    foreach corner {slow fast} {
        foreach check {setup hold} {
            puts [format "eco: %-5s %-4s %-5s before %8.2f  after %8.2f ps" $mode $corner $check \
                      $slack(before,$mode,$corner,$check) $slack(after,$mode,$corner,$check)]
        }
    }
}
foreach limit {slew capacitance fanout} {
    puts [format "eco: %-11s violations before %d  after %d" $limit \
              $violations(before,$limit) $violations(after,$limit)]
}

# Ends that missed the margin before, and what became of them
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
foreach miss $misses_before {
    lassign $miss scene endpoint startpoint before
    set after [end_slack $scene $endpoint]
    puts [format "eco: hold under margin at %s in %s: before %.2f  after %s ps" $endpoint $scene $before $after]
    if {$startpoint in $clock_sources && $after ne "gone" && $after < $hold_margin} {
        puts "eco: the data of $endpoint is the clock $startpoint itself, which reaches the port through\
              the clock tree. Hold repair puts no delay on clock nets, so this stage cannot move it."
    }
}

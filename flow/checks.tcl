# ============================================================================
# checks.tcl   Stage checks that stop the flow
# ============================================================================

# Every endpoint is timed. A clock that leaves by a port is no endpoint, and
# the scan inputs of the flops are left out before the chains are stitched.
proc check_constrained {stage {skip_scan_inputs 0}} {
    set report $::layout_dir/$stage.unconstrained.txt
    check_setup -verbose -unconstrained_endpoints > $report
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }

    set channel [open $report]
    set open_ends {}
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s+(\S.*)$} $line -> name]} continue
        if {$name in $clock_ports} continue
        if {$skip_scan_inputs && [string match */SI $name]} continue
        lappend open_ends $name
    }
    close $channel
    if {[llength $open_ends]} {
        error "$stage: [llength $open_ends] unconstrained endpoints, such as [lrange $open_ends 0 4]"
    }
}

# Every macro is fixed inside the core on the manufacturing grid, and no two
# overlap.
proc check_macros {stage} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box  [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "$stage: macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "$stage: macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "$stage: macro $name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "$stage: macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Every supply pin of every instance is on its net, and each net is whole.
# Before legalization only the fixed instances can touch the grid.
proc check_supplies {stage {legal 1}} {
    set open_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open_pins]} {
        error "$stage: [llength $open_pins] unconnected supply pins, such as [lrange $open_pins 0 4]"
    }
    set scope [expr {$legal ? {} : {-floorplanning}}]
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$scope} connected] || !$connected} {
            error "$stage: supply net $net is not in one piece"
        }
    }
}

# ============================================================================
# corners.tcl   Modes and corners of the stages after placement
# ============================================================================

# From the clock tree on, each stage times both modes at the slow and the
# fast corner, each mode under its own constraints as sign-off reads them.
# Hold in shift mode then gets repaired too, on the reset and AXI4-Lite
# inputs, which the functional constraints leave out or time against the
# forwarded clock.
set modes {
    func  constraints/func.sdc
    shift constraints/shift.sdc
}

# The macros have one typical view, which serves both corners under the
# constraints' derate.
proc read_scene_views {} {
    foreach lib [concat $::kit(lib,ss) $::kit(lib,ff) $::kit(lib,macros)] { read_liberty $lib }
}

proc define_scenes {} {
    foreach {mode sdc} $::modes {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty [concat $::kit(lib,ss) $::kit(lib,macros)]
        define_scene ${mode}_fast -mode $mode -liberty [concat $::kit(lib,ff) $::kit(lib,macros)]
    }
    set_mode func
}

# Behind the tree the port budgets count from the registers' mean clock
# arrival, so the constraints are read again once the tree is built.
proc read_mode_constraints {} {
    foreach {mode sdc} $::modes {
        read_sdc -mode $mode $sdc
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
    source $::kit(platform)/setRC.tcl
    foreach pattern $::kit(dont_use,layout) {
        if {[llength [get_lib_cells -quiet $pattern]]} { set_dont_use $pattern }
    }
}

proc open_scene_stage {name} {
    read_scene_views
    read_db $::layout_dir/$name.odb
    define_scenes
    read_mode_constraints
    set_routing_layers -signal $::routing(signal) -clock $::routing(clock)
}

proc open_clocked_stage {name} {
    set ::clock_tree_built 1
    open_scene_stage $name
}

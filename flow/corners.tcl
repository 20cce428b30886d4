# ============================================================================
# corners.tcl   Slow and fast corners of the stages after placement
# ============================================================================

# Setup is repaired at the slow corner and hold at the fast one, so every
# stage from the clock tree on loads both. The macros have one typical view,
# which serves both corners under the constraints' derate.
proc read_corner_views {} {
    define_corners slow fast
    foreach lib [concat $::kit(lib,ss) $::kit(lib,macros)] { read_liberty -corner slow $lib }
    foreach lib [concat $::kit(lib,ff) $::kit(lib,macros)] { read_liberty -corner fast $lib }
}

# A stage behind the tree reads the constraints with the tree built, so that
# the port budgets count from the registers' mean clock arrival.
proc open_clocked_stage {name} {
    read_corner_views
    read_db $::layout_dir/$name.odb
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $::routing(signal) -clock $::routing(clock)
}

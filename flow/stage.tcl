# ============================================================================
# stage.tcl   Opening and saving one layout stage
# ============================================================================

source flow/settings.tcl
source build/kit/kit.tcl

set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/impl/layout"}]
file mkdir $layout_dir
set_thread_count $design(threads)

# Placement is timed at the slow corner alone, with the macros' one typical
# view.
proc read_timing_views {} {
    foreach lib [concat $::kit(lib,ss) $::kit(lib,macros)] { read_liberty $lib }
}

proc read_constraints {} {
    read_sdc $::design(sdc)

    # The flow times the shift paths as well, so the scan inputs stay free
    # here and get their buffer trees and hold repair. Sign-off holds them
    # by case analysis in each mode.
    unset_case_analysis [get_ports {scan_en scan_mode}]
    source $::kit(platform)/setRC.tcl

    # Patterns of views that are never read match nothing here.
    foreach pattern $::kit(dont_use,layout) {
        if {[llength [get_lib_cells -quiet $pattern]]} { set_dont_use $pattern }
    }
}

# A later stage starts from the database of the one before.
proc open_stage {name} {
    read_timing_views
    read_db $::layout_dir/$name.odb
    read_constraints
    set_routing_layers -signal $::routing(signal) -clock $::routing(clock)
}

# Every register outside the reset synchronizers becomes its SDFH twin,
# which has the same D, CLK and QN pins.
proc scan_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([LR])$} $name -> drive vt]} { return "" }
    foreach pattern $::scan(excluded) {
        if {[string match $pattern [$inst getName]]} { return "" }
    }
    return SDFHx${drive}_ASAP7_75t_$vt
}

proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

# The tool in use may add checks of its own at the end of each stage.
proc save_stage {name} {
    if {[info exists ::env(FLOW_STAGE_HOOK)]} {
        set ::flow_stage $name
        uplevel #0 [list source $::env(FLOW_STAGE_HOOK)]
    }
    write_db $::layout_dir/$name.odb
}

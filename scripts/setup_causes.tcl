# ============================================================================
# setup_causes.tcl   Failing setup paths of a stage by class and cause
# ============================================================================

# Run by the layout tool with DB, OUT and CLOCKED (1 behind the clock tree,
# 0 on a placement) in the environment, and LIMIT endpoints at most (5,000
# by default). Parasitics are estimated from the placement, as in the flow.
source flow/settings.tcl
source build/kit/kit.tcl
source flow/corners.tcl

foreach name {DB OUT CLOCKED} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "setup_causes: $name is not set" }
}
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 5000}]
if {![string is integer -strict $limit] || $limit < 1} { error "setup_causes: LIMIT must be a positive integer" }
if {![file readable $::env(DB)]} { error "setup_causes: cannot read $::env(DB)" }

# ============================================================================
# Layout and constraints
# ============================================================================

set ::clock_tree_built [expr {$::env(CLOCKED) eq "1"}]
read_scene_views
read_db $::env(DB)
define_scenes
read_mode_constraints
set_routing_layers -signal $::routing(signal) -clock $::routing(clock)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] 1 }
}
if {![dict size $macros]} { error "setup_causes: no macros in $::env(DB)" }

# ============================================================================
# Path classes
# ============================================================================

# A unit is the first two levels of an instance name, and a path's class is
# its start unit and end unit, with the kind of endpoint where it is not a
# register's data pin.
proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] <= 2} { return [lindex $parts 0] }
    join [lrange $parts 0 1] .
}

proc clock_pin {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} { return $pin }
    }
    return ""
}

proc arrival_of {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        error "setup_causes: no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc classify {end} {
    set start [get_property $end startpoint]
    set stop  [get_property $end endpoint]
    if {[get_property $start is_port]} {
        set from "port"
    } else {
        set instance [get_property $start instance]
        set from [unit_of [get_full_name $instance]]
        if {[dict exists $::macros [get_full_name $instance]]} { set from "$from (macro)" }
    }
    if {[get_property $stop is_port]} {
        return "$from -> port"
    }
    set instance [get_property $stop instance]
    set name [get_full_name $instance]
    set to [unit_of $name]
    if {[dict exists $::macros $name]} {
        set to "$to (macro)"
    } elseif {[string match ICG* [get_property $instance ref_name]]} {
        set to "$to (clock gate)"
    }
    return "$from -> $to"
}

# Launch minus capture clock arrival less the pessimism removed, and the
# data path split into wire and cell delay, in ps
proc causes {end} {
    set start [get_property $end startpoint]
    set launch 0.0
    if {$::clock_tree_built && ![get_property $start is_port]} {
        set pin [clock_pin [get_property $start instance]]
        if {$pin ne ""} { set launch [arrival_of $pin] }
    }
    set capture [expr {[$end target_clk_delay] * 1e12}]
    set crpr    [expr {abs([$end check_crpr]) * 1e12}]

    set points [get_property $end points]
    set wire 0.0
    set previous ""
    foreach point $points {
        set arrival [get_property $point arrival]
        set pin     [get_property $point pin]
        if {$previous ne "" && ([get_property $pin direction] eq "input" || [get_property $pin is_port])} {
            set wire [expr {$wire + $arrival - $previous}]
        }
        set previous $arrival
    }
    set data [expr {[get_property $end arrival] - $launch}]
    list [expr {$launch - $capture - $crpr}] $wire [expr {$data - $wire}]
}

# ============================================================================
# Failing endpoints
# ============================================================================

set ends [find_timing_paths -scenes func_slow -path_delay max -group_path_count $limit \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set classes {}
set total_slack 0.0
foreach end $ends {
    set slack [get_property $end slack]
    set total_slack [expr {$total_slack + $slack}]
    set class [classify $end]
    set parts [causes $end]
    if {![dict exists $classes $class]} {
        dict set classes $class [dict create count 0 worst $slack skew 0.0 wire 0.0 cell 0.0 path ""]
    }
    dict with classes $class {
        incr count
        set skew [expr {$skew + [lindex $parts 0]}]
        set wire [expr {$wire + [lindex $parts 1]}]
        set cell [expr {$cell + [lindex $parts 2]}]
        if {$slack <= $worst} {
            set worst $slack
            set path [format "%s -> %s, skew %.1f, wire %.1f, cell %.1f" \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
                {*}$parts]
        }
    }
}

# ============================================================================
# Report
# ============================================================================

set channel [open $::env(OUT) w]
puts $channel "database   $::env(DB)"
puts $channel "clocks     [expr {$::clock_tree_built ? "propagated" : "ideal"}], func at the slow corner, placement parasitics"
puts $channel [format "failing    %d endpoints%s, worst %.2f ps, total %.1f ps" [llength $ends] \
    [expr {[llength $ends] >= $limit ? " (the limit)" : ""}] \
    [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 0.0}] $total_slack]
puts $channel "causes     mean over the class's failing endpoints, in ps: skew is launch less capture clock arrival"
puts $channel "           less the pessimism removed, wire the net delays, cell the rest of the data path"
puts $channel ""
puts $channel [format "%-52s %6s %9s %8s %8s %8s" class ends worst_ps skew wire cell]
set rows {}
dict for {class fields} $classes { lappend rows [list $class [dict get $fields worst] $fields] }
foreach row [lsort -real -index 1 $rows] {
    lassign $row class worst fields
    set count [dict get $fields count]
    puts $channel [format "%-52s %6d %9.2f %8.1f %8.1f %8.1f" $class $count $worst \
        [expr {[dict get $fields skew] / $count}] [expr {[dict get $fields wire] / $count}] \
        [expr {[dict get $fields cell] / $count}]]
}
puts $channel ""
puts $channel "worst path of each class"
foreach row [lsort -real -index 1 $rows] {
    lassign $row class worst fields
    puts $channel [format "%-52s %s" $class [dict get $fields path]]
}
puts $channel "end [llength $ends] [dict size $classes]"
close $channel
puts "setup_causes: [llength $ends] failing endpoints in [dict size $classes] classes"

# The tool in use may end the run with checks of its own.
if {[info exists ::env(FLOW_STAGE_HOOK)]} {
    set ::flow_stage setup_causes
    source $::env(FLOW_STAGE_HOOK)
}

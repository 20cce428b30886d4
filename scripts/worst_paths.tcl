# ============================================================================
# worst_paths.tcl   Worst paths of the routed block by class
# ============================================================================

# Run by the layout tool with DB and OUT in the environment, and COUNT paths
# a class (5 by default). The parasitics are written beside OUT.
source build/kit/kit.tcl
source flow/corners.tcl

foreach name {DB OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "worst_paths: $name is not set" }
}
set db    $::env(DB)
set out   $::env(OUT)
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 5}]
if {![string is integer -strict $count] || $count < 1} { error "worst_paths: COUNT must be a positive integer" }

# ============================================================================
# Layout, views and constraints
# ============================================================================

if {![file readable $db]} { error "worst_paths: cannot read the database $db" }
set ::clock_tree_built 1
read_scene_views
if {[catch {read_db $db} message]} { error "worst_paths: cannot read the database $db: $message" }
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { error "worst_paths: $db holds no placed block" }
define_scenes
read_mode_constraints

# ============================================================================
# Parasitics
# ============================================================================

set spef [file rootname $out].spef
extract_parasitics -ext_model_file $::kit(platform)/rcx_patterns.rules
write_spef $spef
read_spef $spef

# ============================================================================
# Classes of pins
# ============================================================================

# Macros are the block masters of the layout. Their clock pins start the
# paths out of them, and their other inputs end the paths into them.
set macro_names   {}
set macro_clocks  {}
set macro_inputs  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict set macro_names [$inst getName] 1
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin is_register_clock]} {
            lappend macro_clocks $pin
        } else {
            lappend macro_inputs $pin
        }
    }
}
if {![llength $macro_clocks] || ![llength $macro_inputs]} { error "worst_paths: no macro pins in $db" }

proc off_macros {pins} {
    lmap pin $pins {
        if {[dict exists $::macro_names [get_full_name [get_property $pin instance]]]} continue
        set pin
    }
}
set register_clocks [off_macros [all_registers -clock_pins]]
set register_data   [off_macros [all_registers -data_pins]]

set gates   [get_cells -filter "ref_name =~ ICG*" *]
set enables [get_pins -of_objects $gates -filter "name == ENA"]
if {![llength $enables]} { error "worst_paths: no clock gate enables in $db" }

# Each interface of constraints/func.sdc, inputs and outputs apart
set interfaces {}
foreach pattern {resid_in_* recon_out_* coef_in_* coef_out_* cfg_*} {
    if {![llength [get_ports -quiet $pattern]]} { error "worst_paths: no port matches $pattern" }
    foreach direction {input output} {
        set ports [get_ports -quiet -filter "direction == $direction" $pattern]
        if {![llength $ports]} continue
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        lappend interfaces [list "ports $pattern, ${direction}s" $option $ports]
    }
}

# ============================================================================
# Path lines
# ============================================================================

# Launch clock arrival at the register or macro that starts a path, late
# for setup and early for hold. A pin's arrival is the extreme over all
# scenes, which is the slow corner's late and the fast corner's early
# arrival, because both modes share one clock tree. The capture side comes
# from the path itself.
proc launch_pin {start} {
    if {[get_property $start is_port]} { return "" }
    foreach edge [get_timing_edges -of_objects [get_property $start instance]] {
        set from [get_property $edge from_pin]
        if {[get_property $edge to_pin] eq $start && [get_property $from is_register_clock]} { return $from }
    }
    return ""
}

proc clock_arrival {pin side} {
    if {$pin eq "" || $pin eq "NULL"} { return "" }
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e9} { return "" }
    return $value
}

proc ps {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

# Delay of each cell and wire along the path, largest first. The first step
# is the input delay at a port, or the clock-to-output delay after the
# launch clock arrival.
proc contributions {end launch} {
    set points  [get_property $end points]
    set first   [get_property [lindex $points 0] pin]
    set arrival [get_property [lindex $points 0] arrival]
    if {[get_property $first is_port]} {
        set steps [list [list $arrival "input delay"]]
    } elseif {$launch ne ""} {
        set instance [get_property $first instance]
        set steps [list [list [expr {$arrival - $launch}] \
            "[get_full_name $instance] ([get_property $instance ref_name]) clock to output"]]
    } else {
        set steps {}
    }
    foreach point [lrange $points 1 end] {
        set pin   [get_property $point pin]
        set delay [expr {[get_property $point arrival] - $arrival}]
        set arrival [get_property $point arrival]
        if {[get_property $pin is_port]} {
            lappend steps [list $delay "wire to [get_full_name $pin]"]
        } elseif {[get_property $pin direction] eq "output"} {
            set instance [get_property $pin instance]
            lappend steps [list $delay "[get_full_name $instance] ([get_property $instance ref_name])"]
        } else {
            lappend steps [list $delay "wire [get_full_name [get_property $pin net]]"]
        }
    }
    set largest {}
    foreach step [lrange [lsort -real -decreasing -index 0 $steps] 0 2] {
        lappend largest "[lindex $step 1] [ps [lindex $step 0]]"
    }
    join $largest ", "
}

# ============================================================================
# Sections
# ============================================================================

set channel [open $out.new w]
puts $channel "database    $db"
puts $channel "parasitics  $spef"
puts $channel "paths       $count a class, one to an endpoint; times in ps"
puts $channel "clocks      launch and capture are clock arrivals at the pins, crpr the pessimism removed"
set sections 0

# $scene, max or min, a title, and the options that select the class
proc section {scene delay title args} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set ends [find_timing_paths -scenes $scene -path_delay $delay -group_path_count $::count \
        -sort_by_slack {*}$args]
    if {![llength $ends]} { error "worst_paths: no path in $check $scene, $title" }
    set ends [lrange $ends 0 [expr {$::count - 1}]]

    puts $::channel ""
    puts $::channel [string repeat = 78]
    puts $::channel "$check $scene   $title"
    puts $::channel [string repeat = 78]
    puts $::channel [format "%9s %9s %8s %8s %6s  %s" slack arrival launch capture crpr \
        "startpoint -> endpoint; largest steps"]
    foreach end $ends {
        set start  [get_property $end startpoint]
        set launch [clock_arrival [launch_pin $start] $delay]
        puts $::channel [format "%9.2f %9.2f %8s %8.1f %6.1f  %s -> %s; %s" \
            [get_property $end slack] [get_property $end arrival] [ps $launch] \
            [expr {[$end target_clk_delay] * 1e12}] [expr {abs([$end check_crpr]) * 1e12}] \
            [get_full_name $start] [get_full_name [get_property $end endpoint]] \
            [contributions $end $launch]]
    }

    # Full path of the worst
    set end [lindex $ends 0]
    sta::redirect_string_begin
    report_checks -scenes $scene -path_delay $delay -through [get_property $end startpoint] \
        -to [get_property $end endpoint] -format full_clock_expanded \
        -fields {fanout capacitance slew net} -digits 2
    set text [sta::redirect_string_end]
    if {![string match "*slack*" $text]} { error "worst_paths: empty path report in $check $scene, $title" }
    puts $::channel ""
    puts $::channel [string trimright $text]
    incr ::sections
}

set groups(func_slow)  {clk clk_cfg clk_cfg_out asynchronous {path delay}}
set groups(func_fast)  {clk clk_cfg clk_cfg_out asynchronous}
set groups(shift_fast) {clk asynchronous}

foreach {scene delay} {func_slow max func_fast min shift_fast min} {
    foreach group $groups($scene) {
        section $scene $delay "path group $group" -path_group [list $group]
    }
    section $scene $delay "register to register" -from $register_clocks -to $register_data
    section $scene $delay "into the macros" -to $macro_inputs
    section $scene $delay "out of the macros" -from $macro_clocks
    foreach interface $interfaces {
        lassign $interface title option ports
        section $scene $delay $title $option $ports
    }
}

# ============================================================================
# Clock gates
# ============================================================================

foreach {scene delay} {func_slow max func_fast min shift_fast min} {
    section $scene $delay "clock gate enables" -to $enables
}

close $channel
file rename -force $out.new $out

puts "worst_paths: $sections sections in $out"

# The tool in use may add checks of its own at the end, as after the finish.
if {[info exists ::env(FLOW_STAGE_HOOK)]} {
    set ::flow_stage 6_finish
    uplevel #0 [list source $::env(FLOW_STAGE_HOOK)]
}

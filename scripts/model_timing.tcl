# ============================================================================
# model_timing.tcl   Port timing of the routed block for the models
# ============================================================================

# Run by the timer with LAYOUT_DIR, CORNER, SDC, PORTS (patterns) and OUT in
# the environment. SDC must be the mode's constraints without the input
# drive, as the timing models are written. For each port OUT gets the
# setup of an input or the clock-to-output of an output, counted from the
# clk port without uncertainty, and the credit that clock reconvergence
# gives its worst path. The derates and the clock's slew at its port go
# with them, since the model's tables are read at the same conditions.
source build/kit/kit.tcl

set corner [string tolower $::env(CORNER)]
set layout $::env(LAYOUT_DIR)
if {![info exists ::kit(lib,$corner)]} { error "model_timing: no libraries for corner $corner" }

foreach lib [concat $::kit(lib,$corner) $::kit(lib,macros)] { read_liberty $lib }
read_lef $::kit(lef,tech)
foreach lef [concat $::kit(lef,cells) $::kit(lef,macros)] { read_lef $lef }
read_def $layout/routed.def
read_spef $layout/final.spef

set sta_recovery_removal_checks_enabled 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_cmd_units -time ps -capacitance fF

# External loads and output budgets as the timer holds them
set readback $::env(OUT).readback.sdc
write_sdc -no_timestamp -digits 6 $readback
set loads   {}
set budget  {}
set derates {}
set channel [open $readback]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$} $line -> value port]} {
        dict set loads $port $value
    }
    if {[regexp {^set_timing_derate -(early|late) (\S+)$} $line -> side value]} {
        dict set derates $side $value
    }
    if {[regexp {^set_(in|out)put_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max .*\[get_ports \{(.+)\}\]$} $line -> - value clock port]} {
        dict set budget $port [list $clock $value]
    }
}
close $channel

proc ps {seconds} { sta::time_sta_ui $seconds }

# ============================================================================
# Ports
# ============================================================================

set ports {}
foreach pattern $::env(PORTS) {
    set matched [get_ports -quiet $pattern]
    if {![llength $matched]} { error "model_timing: no port matches $pattern" }
    foreach port $matched { lappend ports [get_full_name $port] }
}
set ports [lsort -unique $ports]

# Each port's worst figure over its paths, as {figure required} by port
proc input_setup {port} {
    set found {}
    foreach end [find_timing_paths -from [get_ports $port] -path_delay max \
                     -group_path_count 200 -endpoint_path_count 1] {
        if {![$end is_check]} continue
        set path  [$end path]
        set start [[$path start_path] arrival]
        set setup [ps [expr {[$end data_arrival_time] - $start + [$end margin] - [$end target_clk_delay]}]]
        if {![dict size $found] || $setup > [dict get $found figure]} {
            set found [dict create figure $setup pin [get_full_name [$end pin]] \
                required [ps [$end data_required_time]] clock [get_name [$end target_clk]]]
        }
    }
    return $found
}

proc output_delay {port} {
    set found {}
    foreach end [find_timing_paths -to [get_ports $port] -path_delay max \
                     -group_path_count 1 -endpoint_path_count 20] {
        if {![$end is_output_delay]} continue
        set arrival [ps [$end data_arrival_time]]
        if {![dict size $found] || $arrival > [dict get $found figure]} {
            set found [dict create figure $arrival pin [get_full_name [[[$end path] start_path] pin]] \
                required [ps [$end data_required_time]] clock [get_name [$end target_clk]]]
        }
    }
    return $found
}

set figures {}
foreach port $ports {
    set direction [get_property [get_ports $port] direction]
    set found [expr {$direction eq "input" ? [input_setup $port] : [output_delay $port]}]
    dict set figures $port [list $direction $found]
}

# The credit of clock reconvergence is read as the change of each required
# time with it turned off.
sta::set_crpr_enabled 0
dict for {port entry} $figures {
    lassign $entry direction found
    if {![dict size $found]} continue
    set again [expr {$direction eq "input" ? [input_setup $port] : [output_delay $port]}]
    set credit [expr {[dict get $found required] - [dict get $again required]}]
    dict set figures $port [list $direction [dict replace $found credit $credit]]
}
sta::set_crpr_enabled 1

# ============================================================================
# Report
# ============================================================================

set channel [open $::env(OUT) w]
puts $channel "corner $corner"
puts $channel "sdc $::env(SDC)"
set clock_pin [sta::get_port_pin [get_ports clk]]
puts $channel [format "clock_slew %.3f" [get_property $clock_pin slew_max]]
foreach side {early late} {
    if {![dict exists $derates $side]} { error "model_timing: the constraints set no $side derate" }
}
puts $channel "derate [dict get $derates early] [dict get $derates late]"

# Arrival of each forwarded clock at its port
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        if {![$source is_top_level_port] || [get_property [get_ports [get_full_name $source]] direction] ne "output"} continue
        puts $channel [format "forwarded %s %.3f %.3f %s" [get_name $clock] \
            [get_property $source arrival_max_rise] [get_property $source arrival_min_rise] \
            [dict get $loads [get_full_name $source]]]
    }
}

dict for {port entry} $figures {
    lassign $entry direction found
    set port_pin [sta::get_port_pin [get_ports $port]]
    if {![dict size $found]} {
        puts $channel "$direction $port none"
        continue
    }
    set clock [expr {[dict exists $budget $port] ? [lindex [dict get $budget $port] 0] : "none"}]
    if {$direction eq "input"} {
        set condition [format %.3f [get_property $port_pin slew_max]]
    } else {
        set condition [dict get $loads $port]
    }
    puts $channel [format "%s %s %s %.3f %.3f %s %s" $direction $port $clock \
        [dict get $found figure] [dict get $found credit] $condition [dict get $found pin]]
}
puts $channel "end"
close $channel

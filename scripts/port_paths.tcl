# ============================================================================
# port_paths.tcl   Port paths of the routed block with their wire delay
# ============================================================================

# Run by the layout tool with DB, SPEF and OUT in the environment, and
# optionally PORTS (the coefficient streams by default) and COUNT (the worst
# paths listed for each direction and check, 5 by default).
source flow/settings.tcl
source build/kit/kit.tcl
source flow/corners.tcl

foreach name {DB SPEF OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "port_paths: $name is not set" }
}
set db    $::env(DB)
set spef  $::env(SPEF)
set out   $::env(OUT)
set patterns [expr {[info exists ::env(PORTS)] ? $::env(PORTS) : "coef_in_* coef_out_*"}]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 5}]
if {![string is integer -strict $count] || $count < 1} { error "port_paths: COUNT must be a positive integer" }

# ============================================================================
# Layout, views and parasitics
# ============================================================================

foreach file [list $db $spef] {
    if {![file readable $file]} { error "port_paths: cannot read $file" }
}
set ::clock_tree_built 1
read_scene_views
read_db $db
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { error "port_paths: $db holds no placed block" }
define_scenes
read_mode_constraints
read_spef $spef

set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# ============================================================================
# Regions
# ============================================================================

# The east region starts one channel east of the transpose banks, as in the
# unit report.
set bank_x1 -inf
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[lindex [split [$inst getName] .] 0] in [list $floorplan(north_banks) $floorplan(south_banks)]} {
        set bank_x1 [expr {max($bank_x1, [um [[$inst getBBox] xMax]])}]
    }
}
if {$bank_x1 == -inf} { error "port_paths: no transpose bank in $db" }
set east_x0 [expr {$bank_x1 + $floorplan(channel)}]

# ============================================================================
# Paths
# ============================================================================

proc centre {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_place {port} {
    set bterm [$::block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL"} { error "port_paths: no pin for [get_full_name $port]" }
    centre [$bterm getBBox]
}

# Kind of delay that a step of a path adds. Port buffers (buffer_ports) and
# hold repair's buffers are told apart by their name prefixes.
proc step_kind {pin} {
    if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} { return wire }
    set instance [get_property $pin instance]
    set name   [get_full_name $instance]
    set master [get_property $instance ref_name]
    if {[regexp {^(BUF|HB)} $master]} {
        if {[regexp {^(input|output)[0-9]+$} $name]} { return port_buffer }
        if {[regexp {^hold[0-9]+$} $name]} { return hold_buffer }
        return buffer
    }
    if {[regexp {^INV} $master]} { return inverter }
    return logic
}

set kinds {wire port_buffer hold_buffer buffer inverter logic}

# One line of figures for a path from or to $port. The register is the one
# at the inner end, and its distance is measured from the pin.
proc path_record {end port direction} {
    set points [get_property $end points]
    foreach kind $::kinds { set sum($kind) 0.0 }
    set arrival [get_property [lindex $points 0] arrival]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set sum([step_kind $pin]) [expr {$sum([step_kind $pin]) + [get_property $point arrival] - $arrival}]
        set arrival [get_property $point arrival]
    }
    set inner [expr {$direction eq "input" ? [get_property $end endpoint] : [get_property $end startpoint]}]
    set instance [get_property $inner instance]
    lassign [centre [[sta::sta_to_db_inst $instance] getBBox]] x y
    lassign [port_place $port] px py
    set record [dict create slack [get_property $end slack] port [get_full_name $port] \
        pin [get_full_name $inner] ref [get_property $instance ref_name] x $x y $y \
        distance [expr {abs($x - $px) + abs($y - $py)}]]
    foreach kind $::kinds { dict set record $kind $sum($kind) }
    dict set record transport [expr {$sum(wire) + $sum(port_buffer) + $sum(hold_buffer) + $sum(buffer)}]
    return $record
}

# Every path of a port, the worst from or to each register. An input
# reaches its first registers, and an output is reached from its last ones.
proc port_records {port direction scene delay} {
    if {$direction eq "input"} {
        set ends [find_timing_paths -scenes $scene -path_delay $delay -from $port \
            -group_path_count 100000 -sort_by_slack]
    } else {
        set ends [find_timing_paths -scenes $scene -path_delay $delay -to $port \
            -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint -sort_by_slack]
    }
    set records {}
    set seen {}
    foreach end $ends {
        set record [path_record $end $port $direction]
        if {[dict exists $seen [dict get $record pin]]} continue
        dict set seen [dict get $record pin] 1
        lappend records $record
    }
    return $records
}

proc median {values} {
    set sorted [lsort -real $values]
    set n [llength $sorted]
    expr {$n % 2 ? [lindex $sorted [expr {$n / 2}]] : ([lindex $sorted [expr {$n / 2 - 1}]] + [lindex $sorted [expr {$n / 2}]]) / 2.0}
}

set checks {setup func_slow max hold func_fast min}
set all {}
foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} { error "port_paths: no port matches $pattern" }
    foreach port $ports {
        set direction [get_property $port direction]
        foreach {check scene delay} $checks {
            set records [port_records $port $direction $scene $delay]
            if {![llength $records]} { error "port_paths: no $check path at [get_full_name $port]" }
            foreach record $records {
                lappend all [dict merge $record [dict create check $check direction $direction \
                    bus [regsub {\[[0-9]+\]$} [get_full_name $port] {}]]]
            }
        }
    }
}

# ============================================================================
# Report
# ============================================================================

proc select {records args} {
    lmap record $records {
        set keep 1
        foreach {key value} $args {
            if {[dict get $record $key] ne $value} { set keep 0 }
        }
        if {!$keep} continue
        set record
    }
}

set channel [open $out.new w]
puts $channel "database    $db"
puts $channel "parasitics  $spef"
puts $channel "ports       $patterns"
puts $channel [format "east        x > %.1f um" $east_x0]
puts $channel "times       ps; positions um; transport is wire, port buffer, hold buffer and other buffer delay"

# Summary by bus and check
puts $channel ""
puts $channel [string repeat = 78]
puts $channel "Buses"
puts $channel [string repeat = 78]
puts $channel [format "%-16s %-5s %5s %6s %9s %9s %6s %17s %5s  %s" bus check ports paths worst median_port \
    registers "register x" east "worst port"]
set buses [lsort -unique [lmap record $all { dict get $record bus }]]
foreach bus $buses {
    foreach {check scene delay} $checks {
        set records [select $all bus $bus check $check]
        set ports [lsort -unique [lmap r $records { dict get $r port }]]
        foreach port $ports {
            set worst_of($port) inf
        }
        foreach record $records {
            set port [dict get $record port]
            set worst_of($port) [expr {min($worst_of($port), [dict get $record slack])}]
        }
        set port_worst [lmap port $ports { set worst_of($port) }]
        set registers [lsort -unique -index 0 [lmap r $records { list [dict get $r pin] [dict get $r x] }]]
        set xs [lmap register $registers { lindex $register 1 }]
        set east 0
        foreach x $xs { if {$x > $east_x0} { incr east } }
        set worst [lindex [lsort -real -index 1 [lmap port $ports { list $port $worst_of($port) }]] 0]
        puts $channel [format "%-16s %-5s %5d %6d %9.2f %9.2f %6d %5.1f %5.1f %5.1f %4.0f%%  %s" $bus $check \
            [llength $ports] [llength $records] [lindex $worst 1] [median $port_worst] [llength $registers] \
            [tcl::mathfunc::min {*}$xs] [median $xs] [tcl::mathfunc::max {*}$xs] \
            [expr {100.0 * $east / [llength $xs]}] [lindex $worst 0]]
        array unset worst_of
    }
}

# Worst paths with their delay by kind
foreach direction {input output} {
    foreach {check scene delay} $checks {
        set records [select $all direction $direction check $check]
        if {![llength $records]} continue
        set sorted [lsort -real -index 1 [lmap r $records { list $r [dict get $r slack] }]]
        puts $channel ""
        puts $channel [string repeat = 78]
        puts $channel "$check $scene   ${direction}s, worst $count paths"
        puts $channel [string repeat = 78]
        puts $channel [format "%8s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s  %s" slack wire port hold buffer \
            invert logic transp reg_x reg_y dist "port -> register (cell)"]
        foreach item [lrange $sorted 0 [expr {$count - 1}]] {
            set r [lindex $item 0]
            puts $channel [format "%8.2f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f  %s %s %s (%s)" \
                [dict get $r slack] [dict get $r wire] [dict get $r port_buffer] [dict get $r hold_buffer] \
                [dict get $r buffer] [dict get $r inverter] [dict get $r logic] [dict get $r transport] \
                [dict get $r x] [dict get $r y] [dict get $r distance] [dict get $r port] \
                [expr {$direction eq "input" ? "->" : "<-"}] [dict get $r pin] [dict get $r ref]]
        }
    }
}

# Worst path of every port
puts $channel ""
puts $channel [string repeat = 78]
puts $channel "Ports"
puts $channel [string repeat = 78]
puts $channel [format "%-20s %-6s %8s %6s %6s %8s %6s %6s %5s  %s" port dir setup transp reg_x hold transp reg_x paths \
    "worst setup register"]
foreach pattern $patterns {
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set setup [lindex [lsort -real -index 1 [lmap r [select $all port $name check setup] { list $r [dict get $r slack] }]] 0 0]
        set hold  [lindex [lsort -real -index 1 [lmap r [select $all port $name check hold]  { list $r [dict get $r slack] }]] 0 0]
        puts $channel [format "%-20s %-6s %8.2f %6.1f %6.1f %8.2f %6.1f %6.1f %5d  %s" $name \
            [get_property $port direction] [dict get $setup slack] [dict get $setup transport] [dict get $setup x] \
            [dict get $hold slack] [dict get $hold transport] [dict get $hold x] \
            [llength [select $all port $name check setup]] [dict get $setup pin]]
    }
}
close $channel
file rename -force $out.new $out

puts "port_paths: [llength $all] paths of [llength $buses] buses in $out"

# The tool in use may add checks of its own at the end, as after the finish.
if {[info exists ::env(FLOW_STAGE_HOOK)]} {
    set ::flow_stage 6_finish
    uplevel #0 [list source $::env(FLOW_STAGE_HOOK)]
}

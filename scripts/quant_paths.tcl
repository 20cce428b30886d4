# ============================================================================
# quant_paths.tcl   Paths between the quantizers and their neighbours
# ============================================================================

# Run by the layout tool with DB, SPEF and OUT in the environment, and
# optionally GROUPS (pairs of launching and capturing unit).
proc fail {text} {
    puts "quant_paths: FAIL $text"
    exit 1
}

source flow/settings.tcl
source build/kit/kit.tcl
source flow/corners.tcl

foreach name {DB SPEF OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set db   $::env(DB)
set spef $::env(SPEF)
set out  $::env(OUT)

# Launching and capturing unit of each group
set groups {
    u_array_v   u_quant
    u_seq       u_quant
    u_slist_q   u_quant
    u_tbuf_fwd  u_quant
    u_tbuf_inv  u_quant
    u_rst_core  u_quant
    u_quant     u_dequant
    u_quant     u_tbuf_fwd
    u_quant     u_slist_q
    u_quant     u_seq
    u_quant     u_array_h
    u_dequant   u_quant
    u_coef_in   u_dequant
    u_seq       u_dequant
    u_slist_dq  u_dequant
    u_rst_core  u_dequant
    u_dequant   u_tbuf_inv
    u_dequant   u_tbuf_fwd
    u_dequant   u_array_v
    u_dequant   u_seq
    u_dequant   u_coef_in
    u_dequant   u_slist_dq
    u_dequant   u_slist_q
    u_dequant   u_array_h
}
if {[info exists ::env(GROUPS)]} { set groups $::env(GROUPS) }
if {![llength $groups] || [llength $groups] % 2} { fail "GROUPS must hold pairs of units" }

# ============================================================================
# Layout, views and parasitics
# ============================================================================

foreach file [list $db $spef] {
    if {![file readable $file]} { fail "cannot read $file" }
}
set ::clock_tree_built 1
read_scene_views
if {[catch { read_db $db } message]} { fail "cannot read $db: $message" }
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { fail "$db holds no placed block" }
define_scenes
read_mode_constraints
if {[catch { read_spef $spef } message]} { fail "cannot read $spef: $message" }

set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# ============================================================================
# Regions
# ============================================================================

# The middle region is the span of the transpose banks with the channel on
# either side, as in the unit report.
set bank_x0 inf
set bank_x1 -inf
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[lindex [split [$inst getName] .] 0] in [list $floorplan(north_banks) $floorplan(south_banks)]} {
        set bank_x0 [expr {min($bank_x0, [um [[$inst getBBox] xMin]])}]
        set bank_x1 [expr {max($bank_x1, [um [[$inst getBBox] xMax]])}]
    }
}
if {$bank_x1 == -inf} { fail "no transpose bank in $db" }
set middle_x0 [expr {$bank_x0 - $floorplan(channel)}]
set middle_x1 [expr {$bank_x1 + $floorplan(channel)}]

# ============================================================================
# Unit pins
# ============================================================================

# Registers, macros and clock gates keep their unit in their names. A path
# starts at their clock pins and ends at their other inputs. Scan inputs
# and scan enables are left out, because the chains join units that share
# no data.
proc unit_cells {unit} {
    set cells [get_cells -quiet $unit.*]
    if {![llength $cells]} { fail "$unit has no register or macro in $::db" }
    return $cells
}

proc unit_ends {unit} {
    set pins {}
    foreach pin [get_pins -of_objects [unit_cells $unit] -filter "direction == input"] {
        if {[get_property $pin is_register_clock] || [get_name $pin] in {SI SE}} continue
        lappend pins $pin
    }
    if {![llength $pins]} { fail "$unit has no data input in $::db" }
    return $pins
}

# ============================================================================
# Paths
# ============================================================================

proc centre {instance} {
    set box [[sta::sta_to_db_inst $instance] getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock arrival at the pin that launches a path, late for setup and early
# for hold. A pin's arrival is the extreme over all scenes, which is the
# slow corner's late and the fast corner's early arrival.
proc launch_arrival {start delay} {
    foreach edge [get_timing_edges -of_objects [get_property $start instance]] {
        set from [get_property $edge from_pin]
        if {[get_property $edge to_pin] eq $start && [get_property $from is_register_clock]} {
            set value [get_property $from arrival_${delay}_rise]
            if {![string is double -strict $value] || abs($value) > 1e9} {
                fail "no clock arrival at [get_full_name $from]"
            }
            return $value
        }
    }
    fail "no launching clock pin for [get_full_name $start]"
}

# Wire and buffer delay of a path. Every buffer and inverter counts, from
# synthesis or from repair.
proc path_record {end delay} {
    set points [get_property $end points]
    set start  [get_property [lindex $points 0] pin]
    set launch [launch_arrival $start $delay]
    set arrival [get_property [lindex $points 0] arrival]
    set wire   0.0
    set buffer 0.0
    foreach point [lrange $points 1 end] {
        set pin  [get_property $point pin]
        set step [expr {[get_property $point arrival] - $arrival}]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "input"} {
            set wire [expr {$wire + $step}]
        } elseif {[regexp {^(BUF|HB|INV)} [get_property [get_property $pin instance] ref_name]]} {
            set buffer [expr {$buffer + $step}]
        }
    }
    set endpoint [get_property $end endpoint]
    lassign [centre [get_property $start instance]] x0 y0
    lassign [centre [get_property $endpoint instance]] x1 y1
    dict create slack [get_property $end slack] data [expr {$arrival - $launch}] \
        wire $wire buffer $buffer \
        start_x $x0 end_x $x1 distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}] \
        start [get_full_name $start] end [get_full_name $endpoint]
}

# The launching registers of a group are those of its unit in the fan-in
# of its ends, so they count the signals that the group carries.
set checks {setup func_slow max hold func_fast min}
set rows {}
foreach {from to} $groups {
    set from_cells [unit_cells $from]
    set to_pins    [unit_ends $to]
    set fanin [lmap pin [get_fanin -to $to_pins -startpoints_only -flat] { get_full_name $pin }]
    set launching [llength [lsearch -all -glob $fanin $from.*]]
    foreach {check scene delay} $checks {
        set found [find_timing_paths -scenes $scene -path_delay $delay -from $from_cells -to $to_pins \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $found]} { fail "no $check path from $from to $to" }
        set record [path_record [lindex $found 0] $delay]
        lappend rows [dict merge $record [dict create from $from to $to check $check \
            starts $launching ends [llength $found]]]
    }
}

# ============================================================================
# Report
# ============================================================================

if {[catch { open $out.new w } channel]} { fail "cannot write $out: $channel" }
puts $channel "database    $db"
puts $channel "parasitics  $spef"
puts $channel "checks      setup at func_slow, hold at func_fast, scan inputs and enables left out"
puts $channel [format "regions     west x < %.1f um, middle %.1f-%.1f um, east x > %.1f um" \
    $middle_x0 $middle_x0 $middle_x1 $middle_x1]
puts $channel "times       ps from the launch clock; wire is the net delay, buffer the delay of buffers and inverters"
puts $channel "starts      launching registers of the group in the fan-in of its ends; ends, endpoints with a path"
puts $channel ""
puts $channel [format "%-11s %-11s %-5s %6s %5s %8s %7s %6s %5s %6s %6s %6s %6s  %s" from to check starts ends slack \
    data wire wire% buffer start_x end_x dist "worst path"]
puts $channel [string repeat - 147]
foreach row $rows {
    dict with row {
        puts $channel [format "%-11s %-11s %-5s %6d %5d %8.2f %7.1f %6.1f %4.0f%% %6.1f %6.1f %6.1f %6.1f  %s -> %s" \
            $from $to $check $starts $ends $slack $data $wire [expr {100.0 * $wire / $data}] $buffer \
            $start_x $end_x $distance $start $end]
    }
}
close $channel
file rename -force $out.new $out

puts "quant_paths: PASS [expr {[llength $groups] / 2}] groups, [llength $rows] worst paths in $out"

# The tool in use may add checks of its own at the end, as after the finish.
if {[info exists ::env(FLOW_STAGE_HOOK)]} {
    set ::flow_stage 6_finish
    uplevel #0 [list source $::env(FLOW_STAGE_HOOK)]
}

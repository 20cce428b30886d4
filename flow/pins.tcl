# ============================================================================
# pins.tcl   Port placement by edge
# ============================================================================

source flow/stage.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports $pattern]
        if {![llength $ports]} { error "pins: no port matches $pattern" }
        foreach port $ports { lappend names [get_full_name $port] }
    }
    return $names
}

# Each group takes the middle share of its edge.
set low  [expr {(1.0 - $pins(span)) / 2.0}]
set high [expr {(1.0 + $pins(span)) / 2.0}]
set y0 [format %.3f [expr {$low * $die_h}]]
set y1 [format %.3f [expr {$high * $die_h}]]
set x0 [format %.3f [expr {$low * $die_w}]]
set x1 [format %.3f [expr {$high * $die_w}]]

# Scan ports are set first, in chain order from west to east, each output
# beside its input, over the column of die that its chain covers.
set layer  [lindex $pins(north_layers) end]
set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
set track_x0 [expr {double([lindex [$tracks getGridX] 0]) / $dbu}]
set track_dx [expr {double([lindex [$tracks getGridX] 1] - [lindex [$tracks getGridX] 0]) / $dbu}]
set width [expr {$x1 - $x0}]
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    foreach bus [list $scan(in) $scan(out)] share {0.25 0.75} {
        set x [expr {$x0 + $width * ($chain + $share) / $scan(chains)}]
        set x [expr {$track_x0 + round(($x - $track_x0) / $track_dx) * $track_dx}]
        place_pin -pin_name "$bus\[$chain\]" -layer $layer -location [list $x $die_h] \
            -pin_size {0.032 0.069} -force_to_die_boundary
    }
}

set_io_pin_constraint -region left:$y0-$y1   -pin_names [port_names $pins(west)]
set_io_pin_constraint -region right:$y0-$y1  -pin_names [port_names $pins(east)]
set_io_pin_constraint -region top:$x0-$x1    -pin_names [port_names $pins(north)]

place_pins -hor_layers $pins(side_layers) -ver_layers $pins(north_layers)

save_stage 2_2_pins

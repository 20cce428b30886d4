# ============================================================================
# floorplan.tcl   Outline, rows and macro placement
# ============================================================================

source flow/stage.tcl

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/impl/synth/synth.v"}]

read_lef $::kit(lef,tech)
foreach lef [concat $::kit(lef,cells) $::kit(lef,macros)] { read_lef $lef }
read_timing_views
read_verilog $netlist
link_design $design(top)
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Area of the scan netlist
# ============================================================================

# The outline counts every register at the area of its scan twin.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin   [scan_twin $inst]
    if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 10} {
    error "floorplan: expected ten macros, found [llength $macros]"
}

# ============================================================================
# Outline
# ============================================================================

# The core size is fixed. A netlist whose utilization in it strays more than
# two points from the target needs a new outline, and the size printed here
# (target utilization and die aspect, on whole sites and rows) is the one to
# fix in the settings at the next freeze.
set margin      $floorplan(core_margin)
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $::kit(site)]] ne "NULL"} { set site $found }
}
set site_w      [expr {double([$site getWidth]) / $dbu}]
set row_h       [expr {double([$site getHeight]) / $dbu}]
set core_area   [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
set aspect      $floorplan(aspect)
set die_h_fit   [expr {($margin * ($aspect + 1.0) + sqrt(pow($margin * ($aspect - 1.0), 2) + $aspect * $core_area)) / $aspect}]
set fit_h       [expr {round(($die_h_fit - 2.0 * $margin) / $row_h) * $row_h}]
set fit_w       [expr {round(($aspect * ($fit_h + 2.0 * $margin) - 2.0 * $margin) / $site_w) * $site_w}]
puts [format "floorplan: outline for this netlist %.3f x %.2f um core, %.3f x %.2f um die, utilization %.3f" \
    $fit_w $fit_h [expr {$fit_w + 2.0 * $margin}] [expr {$fit_h + 2.0 * $margin}] \
    [expr {($cell_area + $macro_area) / ($fit_w * $fit_h)}]]

set core_w      $floorplan(core_width)
set core_h      $floorplan(core_height)
set die_w       [expr {$core_w + 2.0 * $margin}]
set die_h       [expr {$core_h + 2.0 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
if {abs($utilization - $floorplan(utilization)) > 0.02} {
    error [format "floorplan: utilization %.3f in the fixed core, target %.2f" \
        $utilization $floorplan(utilization)]
}

initialize_floorplan \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]] \
    -site      $::kit(site)
source $::kit(platform)/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.2f um, die %.3f x %.2f um, utilization %.3f" \
    $cell_area $macro_area $core_w $core_h $die_w $die_h $utilization]

# ============================================================================
# Macro placement
# ============================================================================

proc macros_of {unit master} {
    set found {}
    foreach inst $::macros {
        if {[string match $unit.* [$inst getName]] && [[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_w}]
set core_y1 [expr {$margin + $core_h}]

set north_banks [macros_of $floorplan(north_banks) fakeregfile_128x64]
set south_banks [macros_of $floorplan(south_banks) fakeregfile_128x64]
set north_list  [macros_of $floorplan(north_list)  fakeram_256x64]
set south_list  [macros_of $floorplan(south_list)  fakeram_256x64]
foreach {group count} [list north_banks 4 south_banks 4 north_list 1 south_list 1] {
    if {[llength [set $group]] != $count} {
        error "floorplan: $group has [llength [set $group]] macros, expected $count"
    }
}

set bank_w [expr {double([[[lindex $north_banks 0] getMaster] getWidth]) / $dbu}]
set bank_h [expr {double([[[lindex $north_banks 0] getMaster] getHeight]) / $dbu}]
set list_h [expr {double([[[lindex $north_list 0] getMaster] getHeight]) / $dbu}]

# The banks form the middle region: two back-to-back pairs, pin edges out,
# centred on the die. A pair's west bank keeps its pins on the west (R0)
# and its east bank is mirrored to face east (MY).
set middle_w [expr {2.0 * $floorplan(channel) + $floorplan(centre_channel) + 4.0 * $bank_w}]
set middle_x [expr {$core_x0 + ($core_w - $middle_w) / 2.0}]
set pair_x [list \
    [expr {$middle_x + $floorplan(channel)}] \
    [expr {$middle_x + $floorplan(channel) + 2.0 * $bank_w + $floorplan(centre_channel)}]]

# A bank pin that an M3 or M5 track crosses is reached by a via beside the
# ends of the bank's own M4 supply pins, which leaves spacing violations at
# the pin edge. Each pair therefore moves by at most one track period, to a
# place where neither pin edge of the pair lies on such a track.
proc track_hits {layer_name x0 x1} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [[ord::get_db_block] findTrackGrid $layer]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set hits  0
    foreach track [$grid getGridX] {
        set t [expr {double($track) / $dbu}]
        if {$t >= $x0 && $t <= $x1} { incr hits }
    }
    return $hits
}

proc pin_width {master} {
    foreach term [$master getMTerms] {
        if {[$term getSigType] ne "SIGNAL"} { continue }
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
                return [expr {double([$box xMax] - [$box xMin]) / $dbu}]
            }
        }
    }
    error "floorplan: no signal pin on [$master getName]"
}

set pin_w [pin_width [[lindex $north_banks 0] getMaster]]
set pair_span [expr {2.0 * $bank_w}]
set snapped {}
foreach x $pair_x {
    set found ""
    for {set step 0} {$step <= 144} {incr step} {
        foreach sign {1 -1} {
            set trial [expr {round(($x + $sign * $step * 0.001) * 1000.0) / 1000.0}]
            set hits 0
            foreach layer $floorplan(pin_via_layers) {
                incr hits [track_hits $layer [expr {$trial - 0.0005}] [expr {$trial + $pin_w + 0.0005}]]
                incr hits [track_hits $layer [expr {$trial + $pair_span - $pin_w - 0.0005}] \
                    [expr {$trial + $pair_span + 0.0005}]]
            }
            if {$hits == 0 && $found eq ""} { set found $trial }
        }
        if {$found ne ""} { break }
    }
    if {$found eq ""} { error "floorplan: no off-track place for the bank pair near $x" }
    lappend snapped $found
}
set pair_x $snapped

# place_macro moves a macro onto the pin tracks, so the north rows start
# one track low to stay inside the core.
set track 0.048
foreach {row y} [list $north_banks [expr {$core_y1 - $bank_h - $track}] $south_banks $core_y0] {
    foreach bank $row index {0 1 2 3} {
        set x [expr {[lindex $pair_x [expr {$index / 2}]] + ($index % 2) * $bank_w}]
        place $bank $x $y [expr {$index % 2 ? "MY" : "R0"}]
    }
}

# The scaling lists stand east of the banks and face west across a channel
# that they share with the east pins of the second pair.
set list_x [expr {[lindex $pair_x 1] + 2.0 * $bank_w + $floorplan(list_channel)}]
place [lindex $north_list 0] $list_x [expr {$core_y1 - $list_h - $track}] R0
place [lindex $south_list 0] $list_x $core_y0 R0

# ============================================================================
# Rows
# ============================================================================

cut_rows -halo_width_x $floorplan(halo_x) -halo_width_y $floorplan(halo_y) \
    -row_min_width $floorplan(min_row)

save_stage 2_1_floorplan

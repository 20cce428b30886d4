# ============================================================================
# unit_report.tcl   Placed units against their planned regions
# ============================================================================

# openroad -exit scripts/unit_report.tcl, with DEF (or ODB in the router's
# own shell), REPORT, and optionally CELLS (one line per placed instance, for
# the picture) and SETTINGS in the environment.
proc fail {text} {
    puts "unit_report: FAIL $text"
    exit 1
}

if {![info exists ::env(REPORT)]} { fail "REPORT is not set" }
if {![info exists ::env(DEF)] && ![info exists ::env(ODB)]} { fail "neither DEF nor ODB is set" }
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
if {[catch {source $settings} message]} { fail "settings $settings: $message" }
if {[catch {source build/kit/kit.tcl} message]} { fail "kit: $message" }

# ============================================================================
# Planned regions
# ============================================================================

# Streams follow their pins, the arrays and buffers the data flow from west
# to east, and the configuration side stays under the north edge. The
# coefficient streams stay beside the sequencer and the forward buffer and
# reach their east pins through port buffers, which their port slack allows.
# The quantizers stay between the banks, beside the buffers and the
# sequencer, because their paths to u_array_v and the list memories have the
# slack for the distance.
set plan(u_resid_in)  west
set plan(u_recon_out) west
set plan(u_array_h)   west
set plan(u_tbuf_fwd)  middle
set plan(u_tbuf_inv)  middle
set plan(u_seq)       middle
set plan(u_array_v)   east
set plan(u_quant)     middle
set plan(u_dequant)   middle
set plan(u_slist_q)   east
set plan(u_slist_dq)  east
set plan(u_coef_in)   middle_east
set plan(u_coef_out)  middle_east
set plan(u_cfg)       north
set plan(u_clkdiv)    north
set plan(u_rst_core)  north
set plan(u_rst_cfg)   north

# Pairs of units that exchange a pass's data or its control
set neighbours {
    u_resid_in  u_array_h
    u_array_h   u_tbuf_fwd
    u_tbuf_fwd  u_array_v
    u_array_v   u_quant
    u_quant     u_dequant
    u_dequant   u_tbuf_inv
    u_tbuf_inv  u_array_v
    u_tbuf_inv  u_array_h
    u_array_h   u_recon_out
    u_tbuf_fwd  u_coef_out
    u_coef_in   u_dequant
    u_dequant   u_tbuf_fwd
    u_quant     u_slist_q
    u_dequant   u_slist_dq
    u_seq       u_array_h
    u_seq       u_array_v
}

# Registers at the head of the known long paths. The span of each one's
# fan-out is measured through buffers and inverters.
set risk_groups {
    "coefficient select"     {u_array_?.u_control.sel_row* u_array_?.u_control.sel_inverse*}
    "coefficient digits"     {u_array_?.u_table.digit_*}
    "bank read registers"    {u_tbuf_???.u_bank?.rdata*}
    "transpose read queues"  {u_tbuf_fwd.u_column_queue.entry* u_tbuf_inv.u_column_queue.entry*
                              u_tbuf_inv.g_rows.u_row_queue.entry*}
    "quantizer multiply"     {u_quant.g_lane*.u_lane.scale* u_quant.g_lane*.u_lane.magnitude*}
}

# ============================================================================
# Layout
# ============================================================================

if {[info exists ::env(DEF)]} {
    set source $::env(DEF)
    if {![file readable $source]} { fail "cannot read $source" }
    if {[catch {
        read_lef $::kit(lef,tech)
        foreach lef [concat $::kit(lef,cells) $::kit(lef,macros)] { read_lef $lef }
        read_def $source
    } message]} { fail "cannot read $source: $message" }
} else {
    set source $::env(ODB)
    if {![file readable $source]} { fail "cannot read $source" }
    if {[catch { read_db $source } message]} { fail "cannot read $source: $message" }
}

set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$source holds no block" }
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} { expr {double($value) / $::dbu} }

# ============================================================================
# Named cells and connectivity
# ============================================================================

# Synthesis keeps the hierarchy path only in the names of registers, macros
# and a few kept cells. Every other cell is given below to a unit through
# its connections.
set named {}
set unnamed 0
set physical 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { fail "[$inst getName] is not placed" }
    set signals 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { incr signals }
    }
    if {!$signals} {
        incr physical
        continue
    }
    set name [$inst getName]
    if {[string first . $name] > 0} {
        set unit_of($inst) [lindex [split $name .] 0]
        lappend named $inst
    } else {
        set unit_of($inst) ""
        incr unnamed
    }
}
if {![llength $named]} { fail "$source has no instance with a unit path in its name" }

# Driver and loads of every signal net. The scan inputs are left out,
# because the chains join units that share no data.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![info exists unit_of($inst)]} continue
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            lappend loads $inst
        }
    }
    if {$driver eq ""} continue
    foreach load $loads {
        lappend fanin($load) $driver
        lappend fanout($driver) $load
    }
}

# Spread labels one level at a time, each cell taking the unit that most of
# the labelled cells next to it hold. The pass against the signal direction
# gives a gate to the registers that it feeds, and the pass with it reaches
# cells that feed only ports.
proc spread {start graph} {
    upvar #0 unit_of unit_of $graph edges
    set level $start
    set labelled 0
    while {[llength $level]} {
        array unset votes
        set next {}
        foreach cell $level {
            if {![info exists edges($cell)]} continue
            foreach other $edges($cell) {
                if {$unit_of($other) ne ""} continue
                if {![info exists votes($other)]} { lappend next $other }
                dict incr votes($other) $unit_of($cell)
            }
        }
        foreach cell $next {
            set best ""
            set most 0
            dict for {unit count} $votes($cell) {
                if {$count > $most || ($count == $most && $unit < $best)} {
                    set best $unit
                    set most $count
                }
            }
            set unit_of($cell) $best
        }
        incr labelled [llength $next]
        set level $next
    }
    return $labelled
}

set attributed 0
while {1} {
    set labelled_cells [lmap cell [array names unit_of] { expr {$unit_of($cell) ne "" ? $cell : [continue]} }]
    set found [spread $labelled_cells fanin]
    set labelled_cells [lmap cell [array names unit_of] { expr {$unit_of($cell) ne "" ? $cell : [continue]} }]
    incr found [spread $labelled_cells fanout]
    incr attributed $found
    if {!$found} break
}

# ============================================================================
# Regions
# ============================================================================

# The middle region is the span of the transpose banks with the channel in
# front of their pins, as the floorplan builds it. West and east take the
# rest of the core on either side. The coefficient region runs from the
# centre of the middle region to the east edge.
set bank_x0 inf
set bank_x1 -inf
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit in [list $floorplan(north_banks) $floorplan(south_banks)]} {
        set bank_x0 [expr {min($bank_x0, [um [[$inst getBBox] xMin]])}]
        set bank_x1 [expr {max($bank_x1, [um [[$inst getBBox] xMax]])}]
    }
}
if {$bank_x0 == inf} { fail "no transpose bank in $source, so the middle region is unknown" }
set middle_x0 [expr {$bank_x0 - $floorplan(channel)}]
set middle_x1 [expr {$bank_x1 + $floorplan(channel)}]
set middle_centre [expr {($middle_x0 + $middle_x1) / 2.0}]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]

proc in_region {region x y} {
    switch $region {
        west        { expr {$x < $::middle_x0} }
        middle      { expr {$x >= $::middle_x0 && $x <= $::middle_x1} }
        east        { expr {$x > $::middle_x1} }
        middle_east { expr {$x >= $::middle_centre} }
        north       { expr {$y >= $::centre_y} }
        default     { return 0 }
    }
}

# ============================================================================
# Statistics by unit
# ============================================================================

set macro_count {}
set named_count {}
foreach inst [array names unit_of] {
    set unit $unit_of($inst)
    if {$unit eq ""} { set unit (unassigned) }
    set box    [$inst getBBox]
    set master [$inst getMaster]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$master isBlock]} {
        dict incr macro_count $unit
        continue
    }
    lappend xs($unit) $x
    lappend ys($unit) $y
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    dict incr named_count $unit [expr {[string first . [$inst getName]] > 0}]
    set area_of($unit) [expr {[info exists area_of($unit)] ? $area_of($unit) + $area : $area}]
    lappend cells_of($unit) [list $inst $x $y]
}

proc percentile {values share} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int(floor($share * ([llength $sorted] - 1)))}]
}

set units [lsort [array names xs]]
if {![llength $units]} { fail "no unit found in $source" }
foreach unit [lsort [array names plan]] {
    if {$unit ni $units} { fail "$unit of the plan has no placed standard cell in $source" }
}

set rows {}
foreach unit $units {
    set n [llength $xs($unit)]
    set cx [expr {[tcl::mathop::+ {*}$xs($unit)] / $n}]
    set cy [expr {[tcl::mathop::+ {*}$ys($unit)] / $n}]
    set centroid($unit) [list $cx $cy]
    set x0 [tcl::mathfunc::min {*}$xs($unit)]
    set x1 [tcl::mathfunc::max {*}$xs($unit)]
    set y0 [tcl::mathfunc::min {*}$ys($unit)]
    set y1 [tcl::mathfunc::max {*}$ys($unit)]

    # Trimming 2.5% of the cells off each side leaves a box that holds at
    # least 90% of them.
    set tx0 [percentile $xs($unit) 0.025]
    set tx1 [percentile $xs($unit) 0.975]
    set ty0 [percentile $ys($unit) 0.025]
    set ty1 [percentile $ys($unit) 0.975]

    set region [expr {[info exists plan($unit)] ? $plan($unit) : "none"}]
    set inside 0
    foreach cell $cells_of($unit) {
        lassign $cell inst x y
        if {[in_region $region $x $y]} { incr inside }
    }
    set macro_n [expr {[dict exists $macro_count $unit] ? [dict get $macro_count $unit] : 0}]
    lappend rows [list $unit $region $macro_n [dict get $named_count $unit] $n \
        [format %.1f $area_of($unit)] [format "%.1f %.1f" $cx $cy] \
        [format "%.1f-%.1f" $x0 $x1] [format "%.1f-%.1f" $y0 $y1] \
        [format "%.1f-%.1f" $tx0 $tx1] [format "%.1f-%.1f" $ty0 $ty1] \
        [expr {$region eq "none" ? "-" : [format %.0f%% [expr {100.0 * $inside / $n}]]}]]
}

# ============================================================================
# Fan-out spans of the known long paths
# ============================================================================

# Loads of a register output, looked for through buffers and inverters that
# repair has inserted.
proc final_loads {inst} {
    set found {}
    set todo [list $inst]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        if {![info exists ::fanout($current)]} continue
        foreach load $::fanout($current) {
            if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                lappend todo $load
            } else {
                lappend found $load
            }
        }
    }
    return $found
}

set risk_rows {}
foreach {label patterns} $risk_groups {
    set spans {}
    set widest ""
    set widest_span 0.0
    foreach inst $named {
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { set match 1 }
        }
        if {!$match || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set bx0 [$box xMin]
        set bx1 [$box xMax]
        set by0 [$box yMin]
        set by1 [$box yMax]
        foreach load [final_loads $inst] {
            set lbox [$load getBBox]
            set bx0 [expr {min($bx0, [$lbox xMin])}]
            set bx1 [expr {max($bx1, [$lbox xMax])}]
            set by0 [expr {min($by0, [$lbox yMin])}]
            set by1 [expr {max($by1, [$lbox yMax])}]
        }
        set span [um [expr {$bx1 - $bx0 + $by1 - $by0}]]
        lappend spans $span
        if {$span > $widest_span} {
            set widest_span $span
            set widest [string map {\\ {}} [$inst getName]]
        }
    }
    if {![llength $spans]} { fail "no register of the $label group ($patterns) in $source" }
    set mean [expr {[tcl::mathop::+ {*}$spans] / [llength $spans]}]
    lappend risk_rows [list $label [llength $spans] [format %.1f $mean] \
        [format %.1f [percentile $spans 0.9]] [format %.1f $widest_span] $widest]
}

# ============================================================================
# Report
# ============================================================================

proc table {channel header rows {left {0 1}}} {
    set widths {}
    foreach column $header { lappend widths [string length $column] }
    foreach row $rows {
        set index 0
        foreach value $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
            incr index
        }
    }
    set line ""
    foreach column $header width $widths { append line [format "%-*s  " $width $column] }
    puts $channel [string trimright $line]
    set rule ""
    foreach width $widths { append rule [string repeat - $width] "  " }
    puts $channel [string trimright $rule]
    foreach row $rows {
        set line ""
        set index 0
        foreach value $row width $widths {
            # Names left, figures right
            if {$index in $left} {
                append line [format "%-*s  " $width $value]
            } else {
                append line [format "%*s  " $width $value]
            }
            incr index
        }
        puts $channel [string trimright $line]
    }
}

if {[catch {open $::env(REPORT) w} report]} { fail "cannot write $::env(REPORT): $report" }
puts $report "Units of [$block getName] in $source"
puts $report ""
puts $report [format "Core x %.1f-%.1f um, y %.1f-%.1f um. Regions: west to x %.1f, middle %.1f-%.1f, east from %.1f, middle_east from %.1f, north above y %.1f." \
    $core_x0 $core_x1 $core_y0 $core_y1 $middle_x0 $middle_x0 $middle_x1 $middle_x1 $middle_centre $centre_y]
puts $report [format "Cells: %d with a unit path in the name, %d given a unit through connections, %d left without, %d physical only." \
    [llength $named] $attributed [expr {$unnamed - $attributed}] $physical]
puts $report ""
puts $report "Cell positions are centres in um. The 90% spans trim 2.5% of the cells off each side."
puts $report ""
table $report {unit plan macros named cells area_um2 centroid x_all y_all x_90% y_90% in_plan} $rows

set distance_rows {}
foreach {first second} $neighbours {
    lassign $centroid($first)  x1 y1
    lassign $centroid($second) x2 y2
    lappend distance_rows [list $first $second [format %.1f [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]]
}
puts $report ""
puts $report "Data-flow neighbours, Manhattan distance between centroids in um"
puts $report ""
table $report {unit neighbour distance} $distance_rows

puts $report ""
puts $report "Fan-out span of the registers at the head of the known long paths, half-perimeter in um"
puts $report ""
table $report {group registers mean 90% max widest} $risk_rows {0 5}
close $report

# One line per placed instance for the picture
if {[info exists ::env(CELLS)]} {
    if {[catch {open $::env(CELLS) w} channel]} { fail "cannot write $::env(CELLS): $channel" }
    puts $channel [format "die %.3f %.3f %.3f %.3f" {*}[lmap value [list \
        [[$block getDieArea] xMin] [[$block getDieArea] yMin] \
        [[$block getDieArea] xMax] [[$block getDieArea] yMax]] { um $value }]]
    puts $channel [format "middle %.3f %.3f" $middle_x0 $middle_x1]
    foreach inst [array names unit_of] {
        set box  [$inst getBBox]
        set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
        set unit [expr {$unit_of($inst) eq "" ? "(unassigned)" : $unit_of($inst)}]
        puts $channel [format "%s %s %.3f %.3f %.3f %.3f" $kind $unit \
            [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    close $channel
}

puts "unit_report: PASS [llength $units] units of [$block getName] in $::env(REPORT)"
exit 0

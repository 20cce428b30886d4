# ============================================================================
# check_floorplan.tcl   Floorplan and scan targets on a layout DEF
# ============================================================================

# openroad -exit scripts/check_floorplan.tcl, with DEF, STAGE (floorplan,
# placed or ordered) and optionally SETTINGS in the environment. An ordered
# layout is checked by the layout tool, whose estimate of the clock
# arrivals the order stage used.
foreach name {DEF STAGE} {
    if {![info exists ::env($name)]} {
        puts "check_floorplan: FAIL $name is not set"
        exit 1
    }
}
set stage $::env(STAGE)
if {$stage ni {floorplan placed ordered}} {
    puts "check_floorplan: FAIL unknown stage $stage"
    exit 1
}
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
source $settings
source build/kit/kit.tcl

# ============================================================================
# Targets
# ============================================================================

set target(utilization) 0.54
set target(tolerance)   0.01
set target(freeze_um2)  18155.3
set target(drift)       0.02
set target(aspect)      1.6
set target(channel)     10.0
set target(top_layer)   M7
set target(chains)      8
set target(side_layers) {M4 M6}
set target(top_layers)  {M5 M7}
set target(band)        3.0
set target(estimate)    0.5

set failures 0
proc fail {topic text} {
    puts "check_floorplan: FAIL $topic: $text"
    incr ::failures
}
proc pass {topic text} {
    puts "check_floorplan: pass $topic: $text"
}

# ============================================================================
# Flow settings
# ============================================================================

if {abs($floorplan(utilization) - $target(utilization)) > 1e-6} {
    fail settings "floorplan utilization $floorplan(utilization), target $target(utilization)"
}
if {abs($floorplan(aspect) - $target(aspect)) > 1e-6} {
    fail settings "aspect ratio $floorplan(aspect), target $target(aspect)"
}
foreach key {channel centre_channel list_channel} {
    if {$floorplan($key) < $target(channel)} {
        fail settings "$key $floorplan($key) um is under $target(channel) um"
    }
}
foreach key {signal clock} {
    if {[lindex [split $routing($key) -] end] ne $target(top_layer)} {
        fail settings "$key routing ends at [lindex [split $routing($key) -] end], not $target(top_layer)"
    }
}
if {$routing(top) ne $target(top_layer)} {
    fail settings "top routing layer $routing(top), not $target(top_layer)"
}
if {$pins(side_layers) ne $target(side_layers) || $pins(north_layers) ne $target(top_layers)} {
    fail settings "pin layers $pins(side_layers) and $pins(north_layers)"
}
if {$scan(chains) != $target(chains)} {
    fail settings "$scan(chains) scan chains, target $target(chains)"
}

# ============================================================================
# Layout
# ============================================================================

# The scan order is judged by clock arrivals, with the views of both corners.
if {$stage eq "ordered"} {
    source flow/corners.tcl
    read_scene_views
}
read_lef $::kit(lef,tech)
foreach lef [concat $::kit(lef,cells) $::kit(lef,macros)] { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w  [um [$die dx]]
set die_h  [um [$die dy]]

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ============================================================================
# Outline and utilization
# ============================================================================

set aspect [expr {$die_w / $die_h}]
if {abs($aspect - $target(aspect)) > 0.01} {
    fail outline [format "die %.2f x %.2f um has aspect %.3f" $die_w $die_h $aspect]
} else {
    pass outline [format "die %.2f x %.2f um, aspect %.3f" $die_w $die_h $aspect]
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
# The outline was derived from the freeze netlist's cell area, and a later
# netlist keeps it within the drift (plan section 1.1).
if {$stage eq "floorplan"} {
    set frozen [expr {($target(freeze_um2) + $macro_area) / $core_area}]
    if {abs($frozen - $target(utilization)) > $target(tolerance)} {
        fail outline [format "the freeze netlist fills the core to %.3f, target %.2f" $frozen $target(utilization)]
    } else {
        pass outline [format "the freeze netlist fills the core to %.3f" $frozen]
    }
    if {abs($utilization - $target(utilization)) > $target(drift)} {
        fail utilization [format "%.3f at the floorplan, more than %.2f from the target %.2f" \
            $utilization $target(drift) $target(utilization)]
    } else {
        pass utilization [format "%.3f at the floorplan, within %.2f of the target %.2f" \
            $utilization $target(drift) $target(utilization)]
    }
} else {
    puts [format "check_floorplan: note utilization %.3f after placement" $utilization]
}

# ============================================================================
# Macros
# ============================================================================

# The side on which a macro's signal pins lie, after its orientation.
proc pin_side {inst} {
    set box [$inst getBBox]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { return none }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set gaps [list \
        west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set best none
    set least inf
    foreach {side gap} $gaps {
        if {$gap < $least} { set least $gap; set best $side }
    }
    return $best
}

# Free distance in front of a macro's pin edge, to the next macro or the
# core boundary, over the span of that edge.
proc channel_width {inst side} {
    set box [$inst getBBox]
    set core $::core
    switch $side {
        west  { set free [expr {[$box xMin] - [$core xMin]}] }
        east  { set free [expr {[$core xMax] - [$box xMax]}] }
        south { set free [expr {[$box yMin] - [$core yMin]}] }
        north { set free [expr {[$core yMax] - [$box yMax]}] }
        default { return 0.0 }
    }
    foreach other $::macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {$side in {west east}} {
            if {[$o yMax] <= [$box yMin] || [$o yMin] >= [$box yMax]} continue
            if {$side eq "west" && [$o xMax] <= [$box xMin]} {
                set free [expr {min($free, [$box xMin] - [$o xMax])}]
            }
            if {$side eq "east" && [$o xMin] >= [$box xMax]} {
                set free [expr {min($free, [$o xMin] - [$box xMax])}]
            }
        } else {
            if {[$o xMax] <= [$box xMin] || [$o xMin] >= [$box xMax]} continue
            if {$side eq "south" && [$o yMax] <= [$box yMin]} {
                set free [expr {min($free, [$box yMin] - [$o yMax])}]
            }
            if {$side eq "north" && [$o yMin] >= [$box yMax]} {
                set free [expr {min($free, [$o yMin] - [$box yMax])}]
            }
        }
    }
    um $free
}

proc unit_of {inst} { lindex [split [$inst getName] .] 0 }

set edge_slack [expr {round(0.1 * $dbu)}]
set expected_edge [list \
    $floorplan(north_banks) north $floorplan(south_banks) south \
    $floorplan(north_list)  north $floorplan(south_list)  south]

if {[llength $macros] != 10} {
    fail macros "[llength $macros] macros, expected 10"
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set unit [unit_of $inst]
    set side [pin_side $inst]

    # Row edge
    if {![dict exists $expected_edge $unit]} {
        fail macros "$name belongs to no macro row of the plan"
        continue
    }
    set edge [dict get $expected_edge $unit]
    set gap [expr {$edge eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    if {$gap > $edge_slack || $gap < -$edge_slack} {
        fail macros [format "%s stands %.3f um off the %s edge" $name [um $gap] $edge]
    }

    # Orientation: scaling lists face west, banks face out of their pair
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        if {$side ne "west"} { fail orientation "$name faces $side, not west" }
    } else {
        if {$side ni {west east}} { fail orientation "$name faces $side" }
        set partner_side [expr {$side eq "west" ? "east" : "west"}]
        set partner ""
        foreach other $macros {
            set o [$other getBBox]
            if {$other eq $inst || [unit_of $other] ne $unit} continue
            if {($partner_side eq "east" && [$o xMin] == [$box xMax]) ||
                ($partner_side eq "west" && [$o xMax] == [$box xMin])} {
                set partner $other
            }
        }
        if {$partner eq ""} {
            fail orientation "$name has no bank abutting its pinless edge"
        } elseif {[pin_side $partner] ne $partner_side} {
            fail orientation "$name and [$partner getName] are not back to back"
        }
    }

    # Channel in front of the pins
    set width [channel_width $inst $side]
    if {$width < $target(channel)} {
        fail channel [format "%s pin edge (%s) faces %.2f um, under %.1f um" $name $side $width $target(channel)]
    } else {
        pass channel [format "%s pin edge (%s) faces %.2f um" $name $side $width]
    }

    # Keep-out: no other instance inside the halo
    set x0 [expr {[$box xMin] - round($floorplan(halo_x) * $dbu)}]
    set x1 [expr {[$box xMax] + round($floorplan(halo_x) * $dbu)}]
    set y0 [expr {[$box yMin] - round($floorplan(halo_y) * $dbu)}]
    set y1 [expr {[$box yMax] + round($floorplan(halo_y) * $dbu)}]
    set intruders {}
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
        set o [$other getBBox]
        if {[$o xMin] < $x1 && [$o xMax] > $x0 && [$o yMin] < $y1 && [$o yMax] > $y0} {
            lappend intruders [$other getName]
        }
    }
    if {[llength $intruders]} {
        fail keepout "[llength $intruders] cells inside the keep-out of $name, such as [lrange $intruders 0 2]"
    }
}

# ============================================================================
# Pins
# ============================================================================

set low  [expr {(1.0 - $pins(span)) / 2.0 - 0.01}]
set high [expr {(1.0 + $pins(span)) / 2.0 + 0.01}]
set wrong_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set group ""
    foreach side {west east north scan} {
        foreach pattern $pins($side) {
            if {[string match $pattern $name]} { set group [expr {$side eq "scan" ? "north" : $side}] }
        }
    }
    if {$group eq ""} {
        fail pins "$name belongs to no edge of the plan"
        incr wrong_pins
        continue
    }
    set pin_box ""
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { set pin_box $box }
    }
    if {$pin_box eq ""} {
        fail pins "$name is not placed"
        incr wrong_pins
        continue
    }
    set layer [[$pin_box getTechLayer] getName]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    if {[$pin_box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$pin_box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$pin_box yMax] >= [$die yMax]} {
        set side north
    } else {
        set side south
    }
    set share [expr {$side in {west east} ? $y / [$die dy] : $x / [$die dx]}]
    set layers [expr {$side eq "north" ? $target(top_layers) : $target(side_layers)}]
    if {$side ne $group} {
        fail pins "$name on the $side edge, planned on the $group edge"
        incr wrong_pins
    } elseif {$layer ni $layers} {
        fail pins "$name on $layer, not on $layers"
        incr wrong_pins
    } elseif {$share < $low || $share > $high} {
        fail pins [format "%s at %.0f%% of the %s edge, outside its middle" $name [expr {100 * $share}] $side]
        incr wrong_pins
    }
}
if {!$wrong_pins} { pass pins "[llength [$block getBTerms]] ports on their edges and layers" }

# ============================================================================
# Routing layers
# ============================================================================

set top_level [[[ord::get_db_tech] findLayer $target(top_layer)] getRoutingLevel]
set high_signals 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high_signals }
    }
}
if {$high_signals} {
    fail layers "$high_signals signal wire shapes above $target(top_layer)"
}
foreach supply {VDD VSS} {
    if {[$block findNet $supply] eq "NULL"} { fail layers "no supply net $supply" }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach layer {M8 M9} {
        set found 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} { set found 1 }
            }
        }
        if {!$found} { fail layers "[$net getName] has no straps on $layer" }
    }
}

# ============================================================================
# Scan chains
# ============================================================================

# Loads of a net, looked for through buffers and inverters that repair or
# hold fixing may put into a chain.
proc chain_loads {net} {
    set found {}
    set seen {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list inst $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
                }
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
    }
    return $found
}

if {$stage in {placed ordered}} {
    set scan_flops 0
    set plain {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { incr scan_flops }
        if {[string match DFF* $master]} {
            set excluded 0
            foreach pattern $scan(excluded) {
                if {[string match $pattern [$inst getName]]} { set excluded 1 }
            }
            if {!$excluded} { lappend plain [$inst getName] }
        }
    }
    if {[llength $plain]} {
        fail scan "[llength $plain] registers are no scan flops, such as [lrange $plain 0 2]"
    }

    set lengths {}
    set chained 0
    for {set chain 0} {$chain < $target(chains)} {incr chain} {
        set input [$block findBTerm "$scan(in)\[$chain\]"]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            fail scan "$scan(in)\[$chain\] is missing or unconnected"
            continue
        }
        set net [$input getNet]
        set length 0
        set first ""
        set last ""
        set members {}
        while {1} {
            set loads [chain_loads $net]
            set flops [lsearch -all -inline -index 0 $loads inst]
            set ports [lsearch -all -inline -index 0 $loads port]
            if {[llength $flops] == 1} {
                set flop [lindex $flops 0 1]
                if {$first eq ""} { set first $flop }
                set last $flop
                lappend members $flop
                incr length
                set net [[$flop findITerm QN] getNet]
                if {$net eq "NULL" || $length > $scan_flops} { break }
                continue
            }
            break
        }
        if {"$scan(out)\[$chain\]" ni [lmap entry $ports { lindex $entry 1 }]} {
            fail scan "chain from $scan(in)\[$chain\] ends after $length flops without reaching $scan(out)\[$chain\]"
            continue
        }
        set chain_flops($chain) $members

        # After the clock tree the order starts at the latest leaf of the
        # column, wherever it lies.
        if {$stage eq "placed"} {
            foreach {role flop} [list first $first last $last] {
                set box [$flop getBBox]
                if {[$box yMin] < [$die yMax] / 2} {
                    fail scan "the $role flop of chain $chain lies in the south half"
                }
            }
        }
        lappend lengths $length
        incr chained $length
    }
    if {$chained != $scan_flops} {
        fail scan "$chained of $scan_flops scan flops are on the chains"
    }
    if {[llength $lengths] == $target(chains)} {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        if {$spread > max(2, 0.01 * [tcl::mathfunc::max {*}$lengths])} {
            fail scan "chain lengths [join $lengths {, }] differ by $spread"
        } else {
            pass scan "$target(chains) chains of [join $lengths {, }] flops"
        }
    }
}

# ============================================================================
# Scan order
# ============================================================================

proc centre_x {inst} {
    set box [$inst getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

proc names {insts} { join [lmap inst $insts { $inst getName }] ", " }

if {$stage eq "ordered"} {
    set order_failures $failures

    # Clock arrivals as the order stage takes them: both modes at both
    # corners, of which a pin's arrival_max_rise is the latest
    set ::clock_tree_built 1
    set timed 0
    if {[catch {
        define_scenes
        read_mode_constraints
        set_routing_layers -signal $routing(signal) -clock $routing(clock)
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    } message]} {
        fail "scan order" "the clock arrivals cannot be estimated ([lindex [split $message \n] 0])"
    } elseif {![llength [all_clocks]]} {
        fail "scan order" "the constraints define no clock"
    } else {
        set timed 1
    }

    set flops {}
    set unclocked {}
    set missing {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lappend flops [list $inst [centre_x $inst]]
        set leaf [[$inst findITerm CLK] getNet]
        if {$leaf eq "NULL"} {
            lappend unclocked $inst
            set leaf_of($inst) ""
            continue
        }
        set leaf_of($inst) [$leaf getName]
        if {!$timed} continue
        set pin [sta::find_pin [$inst getName]/CLK]
        if {$pin eq "" || $pin eq "NULL" || [catch {get_property $pin arrival_max_rise} arrival]} {
            set arrival ""
        }
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set arrival_of($inst) $arrival
        } else {
            lappend missing $inst
        }
    }
    if {[llength $unclocked]} {
        fail "scan order" "[llength $unclocked] scan flops have no clock net, such as [names [lrange $unclocked 0 2]]"
    }
    if {[llength $missing]} {
        fail "scan order" "[llength $missing] clock pins have no arrival, such as [names [lrange $missing 0 2]]"
    }

    set limit [expr {$target(band) + $target(estimate)}]
    set total [llength $flops]
    set flops [lsort -integer -index 1 $flops]
    set within 0
    set between 0
    set split 0
    set largest ""
    for {set chain 0} {$chain < $target(chains)} {incr chain} {
        if {![info exists chain_flops($chain)]} continue
        set members $chain_flops($chain)

        # Column: the chain's share of the flops sorted by x, where flops
        # on a boundary x may fall to either side
        set first [expr {$chain * $total / $target(chains)}]
        set last  [expr {($chain + 1) * $total / $target(chains) - 1}]
        set west  [lindex $flops $first 1]
        set east  [lindex $flops $last 1]
        set size  [expr {$last - $first + 1}]
        if {[llength $members] != $size} {
            fail "scan order" "chain $chain holds [llength $members] flops, its column $size"
        }
        set outside {}
        foreach inst $members {
            set x [centre_x $inst]
            if {$x < $west || $x > $east} { lappend outside $inst }
        }
        if {[llength $outside]} {
            fail "scan order" [format "chain %d holds %d flops outside its column (x %.3f to %.3f um), such as %s" \
                $chain [llength $outside] [um $west] [um $east] [names [lrange $outside 0 2]]]
        }

        # Runs of one leaf
        set runs {}
        set previous ""
        foreach inst $members {
            set leaf $leaf_of($inst)
            if {$previous ne "" && $leaf eq $previous} {
                incr within
                lset runs end 2 $inst
            } else {
                if {$previous ne ""} { incr between }
                lappend runs [list $leaf $inst $inst]
            }
            set previous $leaf
        }
        set starts {}
        foreach run $runs { dict lappend starts [lindex $run 0] [lindex $run 1] }
        set broken {}
        dict for {leaf heads} $starts {
            if {[llength $heads] > 1} { lappend broken "$leaf (runs from [names $heads])" }
        }
        incr split [llength $broken]
        if {[llength $broken]} {
            set text "chain $chain splits [llength $broken] leaves, such as [join [lrange $broken 0 2] { and }]"
            if {[llength $broken] == 1} { set text "chain $chain splits leaf [lindex $broken 0]" }
            fail "scan order" $text
        }

        # Arrival of each leaf of the chain, and the rise between runs
        if {!$timed} continue
        set sums {}
        foreach inst $members {
            if {![info exists arrival_of($inst)]} continue
            dict lappend sums $leaf_of($inst) $arrival_of($inst)
        }
        set mean {}
        dict for {leaf values} $sums {
            dict set mean $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
        set steep {}
        foreach from [lrange $runs 0 end-1] to [lrange $runs 1 end] {
            set from_leaf [lindex $from 0]
            set to_leaf   [lindex $to 0]
            if {![dict exists $mean $from_leaf] || ![dict exists $mean $to_leaf]} continue
            set rise [expr {[dict get $mean $to_leaf] - [dict get $mean $from_leaf]}]
            if {$largest eq "" || $rise > $largest} { set largest $rise }
            if {$rise > $limit} {
                lappend steep [list $rise [lindex $from 2] $from_leaf [lindex $to 1] $to_leaf]
            }
        }
        if {[llength $steep]} {
            lassign [lindex [lsort -real -decreasing -index 0 $steep] 0] rise from_flop from_leaf to_flop to_leaf
            set text [format "chain %d rises from %s on %s to %s on %s by %.2f ps (limit %.1f)" \
                $chain [$from_flop getName] $from_leaf [$to_flop getName] $to_leaf $rise $limit]
            if {[llength $steep] > 1} { append text ", and [expr {[llength $steep] - 1}] more hops over the limit" }
            fail "scan order" $text
        }
    }

    set figures [format "%d hops within a leaf, %d between leaves, largest rise %s, %d leaves split" \
        $within $between [expr {$largest eq "" ? "none" : [format "%.2f ps" $largest]}] $split]
    if {$failures == $order_failures} {
        pass "scan order" $figures
    } else {
        puts "check_floorplan: note scan order: $figures"
    }
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "check_floorplan: FAIL $failures findings on $::env(DEF)"
    exit 1
}
puts "check_floorplan: PASS $stage targets on $::env(DEF)"
exit 0

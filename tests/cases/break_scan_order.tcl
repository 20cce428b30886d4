# ============================================================================
# break_scan_order.tcl   Ordered layout with the scan order broken
# ============================================================================

# Run by the layout tool with DEF (an ordered layout) and OUT in the
# environment, as the floorplan and scan check of an ordered layout is.
#
# Chain 3 gets the two neighbouring leaf runs with the largest fall in
# arrival exchanged, so that the later leaf follows the earlier one. Chain 5
# gets the last flop of one run exchanged with the first flop of the next,
# between the two leaves closest in arrival, which splits both leaves and
# keeps the arrival order. Every chain keeps its flops and its ports.
foreach name {DEF OUT} {
    if {![info exists ::env($name)]} {
        puts stderr "break_scan_order: $name is not set"
        exit 2
    }
}

source flow/settings.tcl
source build/kit/kit.tcl

source flow/corners.tcl
read_scene_views
read_lef $::kit(lef,tech)
foreach lef [concat $::kit(lef,cells) $::kit(lef,macros)] { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

# Arrivals as the order stage takes them: both modes at both corners, the
# latest of them
set ::clock_tree_built 1
define_scenes
read_mode_constraints
set_routing_layers -signal $routing(signal) -clock $routing(clock)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set fall_chain  3
set split_chain 5
set least_fall  4.5
set most_gap    1.0

# ============================================================================
# Chains and runs
# ============================================================================

proc next_flop {net} {
    set todo [list $net]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
                }
            }
        }
    }
    return ""
}

proc chain_flops {chain} {
    set net [[$::block findBTerm "$::scan(in)\[$chain\]"] getNet]
    set flops {}
    while {[set flop [next_flop $net]] ne ""} {
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    return $flops
}

# Runs of one leaf, each with its flops and the mean arrival of its leaf
# over the chain
proc leaf_runs {flops} {
    set arrivals {}
    set runs {}
    set previous ""
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        dict lappend arrivals $leaf [get_property [sta::find_pin [$flop getName]/CLK] arrival_max_rise]
        if {$leaf eq $previous} {
            lset runs end 1 [concat [lindex $runs end 1] $flop]
        } else {
            lappend runs [list $leaf [list $flop]]
        }
        set previous $leaf
    }
    lmap run $runs {
        set values [dict get $arrivals [lindex $run 0]]
        list {*}$run [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
}

# Exchange two neighbouring blocks of a chain (first block, second block,
# then the flop after them) by turning the nets on their three scan inputs.
proc exchange {first second after} {
    set head   [[lindex $first 0] findITerm SI]
    set middle [[lindex $second 0] findITerm SI]
    set tail   [$after findITerm SI]
    set nets [lmap iterm [list $head $middle $tail] { $iterm getNet }]
    foreach iterm [list $head $middle $tail] { $iterm disconnect }
    $middle connect [lindex $nets 0]
    $head   connect [lindex $nets 2]
    $tail   connect [lindex $nets 1]
}

proc span {flops} { return "[[lindex $flops 0] getName] to [[lindex $flops end] getName]" }

# ============================================================================
# Later leaf after an earlier one
# ============================================================================

set runs [leaf_runs [chain_flops $fall_chain]]
set best ""
set best_fall -inf
for {set index 0} {$index < [llength $runs] - 2} {incr index} {
    set fall [expr {[lindex $runs $index 2] - [lindex $runs $index+1 2]}]
    if {$fall > $best_fall} { set best $index; set best_fall $fall }
}
if {$best eq "" || $best_fall < $least_fall} {
    puts stderr [format "break_scan_order: chain %d falls by at most %.2f ps between runs" $fall_chain $best_fall]
    exit 1
}
lassign [lindex $runs $best]   late_leaf  late_flops
lassign [lindex $runs $best+1] early_leaf early_flops
exchange $late_flops $early_flops [lindex $runs $best+2 1 0]
puts [format "break_scan_order: chain %d, the run of %s (%s) now follows the run of %s (%s), %.2f ps earlier" \
    $fall_chain $late_leaf [span $late_flops] $early_leaf [span $early_flops] $best_fall]

# ============================================================================
# Two leaves split
# ============================================================================

set runs [leaf_runs [chain_flops $split_chain]]
set best ""
set best_gap inf
for {set index 0} {$index < [llength $runs] - 1} {incr index} {
    if {[llength [lindex $runs $index 1]] < 2 || [llength [lindex $runs $index+1 1]] < 2} continue
    set gap [expr {abs([lindex $runs $index 2] - [lindex $runs $index+1 2])}]
    if {$gap < $best_gap} { set best $index; set best_gap $gap }
}
if {$best eq "" || $best_gap > $most_gap} {
    puts stderr [format "break_scan_order: chain %d has no two neighbouring leaves within %.1f ps" $split_chain $most_gap]
    exit 1
}
set last_flop  [lindex $runs $best 1 end]
set first_flop [lindex $runs $best+1 1 0]
exchange [list $last_flop] [list $first_flop] [lindex $runs $best+1 1 1]
puts [format "break_scan_order: chain %d, %s of %s and %s of %s exchanged, %.2f ps apart" \
    $split_chain [$last_flop getName] [lindex $runs $best 0] [$first_flop getName] [lindex $runs $best+1 0] $best_gap]

write_def $::env(OUT)

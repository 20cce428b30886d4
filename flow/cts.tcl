# ============================================================================
# cts.tcl   Clock tree, macro clock pins and the forwarded clock port
# ============================================================================

source flow/stage.tcl
source flow/checks.tcl
source flow/corners.tcl

open_scene_stage 3_4_detail_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Tree cells
# ============================================================================

# The kit set-up holds LVT and RVT libraries alone. The tree takes its LVT
# buffers of drive 4 and up, for the shortest insertion delay.
set tree_buffers {}
foreach cell [get_lib_cells */BUFx*_ASAP7_75t_L] {
    set name [get_name $cell]
    if {[regexp {^BUFx([0-9]+)f?_} $name -> drive] && $drive >= 4} { lappend tree_buffers $name }
}
set tree_buffers [lsort -unique -dictionary $tree_buffers]
foreach name $tree_buffers {
    foreach pattern $kit(dont_use,layout) {
        if {[string match $pattern $name]} { error "cts: tree buffer $name is barred by $pattern" }
    }
}
if {![llength $tree_buffers]} { error "cts: no LVT buffer in the kit's libraries" }
puts "cts: tree buffers $tree_buffers"

# The trunk is routed on M5 and M6, so it is estimated there.
set_wire_rc -clock -layer M5

# ============================================================================
# Clock gates
# ============================================================================

# Synthesis leaves about one ICGx1 (RVT) per register group, and the unit
# gates drive whole subtrees. Each gate becomes the LVT ICGx2 of the same
# pins, which took about 50 ps off the slow-corner insertion delay of the
# block, where the RVT ICGx1 put it over 350 ps. The layout's barred cells
# keep the tools from adding gates, not from sizing these.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
if {$gate_master eq "NULL"} { error "cts: the kit has no ICGx2_ASAP7_75t_L" }
set gates 0
foreach inst [$block getInsts] {
    if {[regexp {^ICGx[0-9]+_ASAP7_75t_[LR]$} [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "cts: $gates clock gates on ICGx2_ASAP7_75t_L"

# ============================================================================
# Divider gate
# ============================================================================

# clk_cfg leaves u_clkdiv through one gate. The gate stands under the clk
# port, so that it hangs on an early branch and the configuration
# registers keep their own short tree within the divided clock's cap.
set divider_gate [get_cells -filter "ref_name =~ ICG*" u_clkdiv.*]
if {[llength $divider_gate] != 1} { error "cts: expected one clock gate in u_clkdiv" }
set gate_inst [$block findInst [get_full_name $divider_gate]]

set clk_box [[$block findBTerm clk] getBBox]
set core    [$block getCoreArea]
set gate_x  [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]
set row_h   [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_y  [expr {[$core yMax] - 4 * $row_h}]
$gate_inst setLocation $gate_x $gate_y
detailed_placement
puts [format "cts: divider gate at %.2f %.2f um" \
    [expr {double([lindex [$gate_inst getLocation] 0]) / $dbu}] \
    [expr {double([lindex [$gate_inst getLocation] 1]) / $dbu}]]

# ============================================================================
# Macro clock pins
# ============================================================================

# The tree builder would put the ten macros on a tree of their own, clocked
# well ahead of their registers. Their clock pins leave the net before the
# tree and hang on the register tree after it.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name   [$inst getName]
    set prefix [string range $name 0 [string last . $name]]
    lassign [centre $inst] macro_x macro_y

    set clock_pins {}
    set sibling ""
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {![get_property $pin is_clock]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lappend clock_pins [$iterm getMTerm]

        # The nearest register of the same wrapper on the same clock net
        set best ""
        foreach other [[$iterm getNet] getITerms] {
            set other_inst [$other getInst]
            if {![string match $prefix* [$other_inst getName]]} continue
            if {![string match SDFH* [[$other_inst getMaster] getName]]} continue
            lassign [centre $other_inst] x y
            set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
            if {$best eq "" || $distance < $best} {
                set best    $distance
                set sibling [$other_inst getName]
            }
        }
        $iterm disconnect
    }
    if {$sibling eq ""} { error "cts: no register of [string trimright $prefix .] shares the clock of $name" }
    lappend macro_clocks [list $name $clock_pins $sibling]
}
puts "cts: [llength $macro_clocks] macros taken off the tree"

# ============================================================================
# Tree
# ============================================================================

# The sinks aim at 60 ps at the slow corner, so that the sign-off's limit of
# 60 ps on clock pins at the typical corner holds with room to spare.
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list   $tree_buffers \
    -root_buf   [lindex $tree_buffers end] \
    -max_skew   50 \
    -max_sink_slew 60

# ============================================================================
# Macros on the register tree
# ============================================================================

# A macro's clock pins load 25 fF each, as much as a full leaf of
# registers, so a buffer of its own beside the pins takes that load. A
# feed buffer beside the driver of a branch above the leaf of the macro's
# input registers feeds it. Of the four branches above the leaf, the one
# that clocks the macro nearest to 50 ps ahead of those registers at the
# slow corner is taken, provided that the sinks then stay within 70 ps of
# each other, which keeps 10 ps of the skew limit for routing. Every macro
# input needs 50 ps of hold, and a lead of 10 ps left about 1,000 hold
# buffers in front of the macros. Hung on a branch by one buffer beside the
# macro, the macro's wire slowed the registers of that branch by up to
# 16 ps. A feed pin of its own for each macro slowed a shared branch by
# 4 ps a macro, until the 70 ps window left one macro a lead of 3 ps, so
# macros on one branch share its feed. Both buffers are BUFx24, whose input
# is no larger than the BUFx12f's: a BUFx12f gave 62 ps of slew into the
# two clock pins of a bank, over the clock-path limit of 60 ps.
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
if {$master eq "NULL" || [$master getName] ni $tree_buffers} { error "cts: no BUFx24 among the tree buffers" }
set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
if {$delay_master eq "NULL" || [$delay_master getName] ni $tree_buffers} { error "cts: no BUFx12f among the tree buffers" }
set macro_lead 50.0
set macro_skew 70.0

proc feeding_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
    [[$driver getInst] findITerm A] getNet
}

# Earliest and latest clock arrival at the sinks
proc sink_window {} {
    estimate_parasitics -placement
    set early ""
    set late  ""
    foreach pin $::clock_sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) >= 1e9} continue
        if {$early eq "" || $arrival < $early} { set early $arrival; set early_pin $pin }
        if {$late eq ""  || $arrival > $late}  { set late $arrival;  set late_pin $pin }
    }
    set ::window_pins [list [get_full_name $early_pin] [get_full_name $late_pin]]
    list $early $late
}

# A macro's lead on its register and the sinks' window, with the macro's
# buffer fed from the given net, through its delay buffer if stages is 1. A
# net that already feeds a macro lends its feed buffer, so that each branch
# carries one feed pin however many macros hang on it.
proc macro_lead {buffer delay feed net stages macro_pin register_pin} {
    foreach iterm [list [$feed findITerm A] [$delay findITerm A] [$buffer findITerm A]] {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    if {[dict exists $::feeds [$net getName]]} {
        set source [[[dict get $::feeds [$net getName]] findITerm Y] getNet]
    } else {
        [$feed findITerm A] connect $net
        $feed setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
        set source [[$feed findITerm Y] getNet]
    }
    if {$stages} {
        [$delay findITerm A] connect $source
        set source [[$delay findITerm Y] getNet]
    }
    [$buffer findITerm A] connect $source
    set window [sink_window]
    set lead [expr {[get_property $register_pin arrival_max_rise] - [get_property $macro_pin arrival_max_rise]}]
    list $lead {*}$window
}

# Register clock pins, and each macro's once it hangs on the tree
set clock_sinks {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend clock_sinks [sta::find_pin [$inst getName]/CLK]
    }
}

lassign [sink_window] early late
puts [format "cts: registers from %.1f (%s) to %.1f (%s) ps before the macros" \
    $early [lindex $::window_pins 0] $late [lindex $::window_pins 1]]

set macro_buffers {}
set macro_leads   {}
set feeds         {}
foreach entry $macro_clocks {
    lassign $entry name clock_pins sibling
    set inst     [$block findInst $name]
    set leaf_net [[[$block findInst $sibling] findITerm CLK] getNet]
    set suffix   [string map {. _} $name]

    set buffer [odb::dbInst_create $block $master clkbuf_macro_$suffix]
    set output [odb::dbNet_create $block clknet_macro_$suffix]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach mterm $clock_pins { [$inst findITerm [$mterm getName]] connect $output }

    set feed [odb::dbInst_create $block $master clkbuf_macro_feed_$suffix]
    set feed_net [odb::dbNet_create $block clknet_macro_feed_$suffix]
    $feed_net setSigType CLOCK
    [$feed findITerm Y] connect $feed_net
    $feed setPlacementStatus PLACED

    # The buffer stands just outside the macro, level with its first clock pin.
    set pin_box [[$inst findITerm [[lindex $clock_pins 0] getName]] getBBox]
    set macro_box [$inst getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set pin_x [expr {[$macro_box xMin] - 2 * [$master getWidth]}]
    } else {
        set pin_x [expr {[$macro_box xMax] + [$master getWidth]}]
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED

    # A branch's step is about 40 ps, so a delay buffer beside the macro's
    # buffer can take a branch one step too early to the lead.
    set delay [odb::dbInst_create $block $delay_master clkbuf_macro_delay_$suffix]
    set delay_net [odb::dbNet_create $block clknet_macro_delay_$suffix]
    $delay_net setSigType CLOCK
    [$delay findITerm Y] connect $delay_net
    $delay setLocation [expr {$pin_x < [$macro_box xMin] ? $pin_x - 2 * [$delay_master getWidth] : $pin_x + [$master getWidth]}] $pin_y
    $delay setPlacementStatus PLACED

    # Feed
    set macro_pin    [sta::find_pin $name/[[lindex $clock_pins 0] getName]]
    set register_pin [sta::find_pin $sibling/CLK]
    lappend clock_sinks $macro_pin
    set best ""
    set net  [feeding_net $leaf_net]
    foreach level {1 2 3 4} {
        foreach stages {0 1} {
            lassign [macro_lead $buffer $delay $feed $net $stages $macro_pin $register_pin] lead early late
            set cost [expr {abs($lead - $macro_lead) + ($late - $early > $macro_skew ? 1000.0 : 0.0)}]
            puts [format "cts:   %s level %d %s, %d delay, lead %.1f ps, sinks %.1f (%s) to %.1f (%s)" \
                $name $level [$net getName] $stages $lead $early [lindex $::window_pins 0] \
                $late [lindex $::window_pins 1]]
            if {$best eq "" || $cost < [lindex $best end]} { set best [list $net $stages $lead $early $late $cost] }
        }
        set upper [feeding_net $net]
        if {$upper eq $net} break
        set net $upper
    }
    lassign $best net stages lead early late
    macro_lead $buffer $delay $feed $net $stages $macro_pin $register_pin
    if {[dict exists $feeds [$net getName]]} {
        set shared [dict get $feeds [$net getName]]
        odb::dbInst_destroy $feed
        odb::dbNet_destroy $feed_net
        set feed $shared
    } else {
        dict set feeds [$net getName] $feed
        lappend macro_buffers [$feed getName]
    }
    if {$stages} {
        lappend macro_buffers [$delay getName]
    } else {
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
    }
    lappend macro_buffers [$buffer getName]
    lappend macro_leads [list $name $macro_pin $register_pin]
    puts [format "cts: %s on %s from %s by %s and %d delay, %.1f ps ahead of %s, sinks from %.1f to %.1f ps" \
        $name [$buffer getName] [$net getName] [$feed getName] $stages $lead $sibling $early $late]
}

# Later feeds slow the branches that they hang on, so each lead is read
# again once every macro hangs on the tree.
lassign [sink_window] early late
puts [format "cts: sinks from %.1f (%s) to %.1f (%s) ps with the macros" \
    $early [lindex $::window_pins 0] $late [lindex $::window_pins 1]]
foreach entry $macro_leads {
    lassign $entry name macro_pin register_pin
    puts [format "cts: %s clocked at %.1f ps, %.1f ps ahead of %s" $name \
        [get_property $macro_pin arrival_max_rise] \
        [expr {[get_property $register_pin arrival_max_rise] - [get_property $macro_pin arrival_max_rise]}] \
        [get_full_name $register_pin]]
}
detailed_placement
set_dont_touch [get_cells $macro_buffers]

# ============================================================================
# Constraints with the tree
# ============================================================================

set ::clock_tree_built 1
read_mode_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_clock_skew
report_clock_latency

# ============================================================================
# Forwarded clock port
# ============================================================================

# In shift, clk_cfg_out carries clk itself as data, timed against the
# mean register arrival. Its branch leaves the divider's short tree, so it
# arrives too early for hold, and hold repair never buffers a clock net.
# Buffers go in front of the port buffer until shift hold has the repair
# margin at both corners. The AXI4-Lite budgets follow the port's clock, so
# the outputs lose that hold in func, and the repair below restores it.
proc port_hold {scenes ports} {
    set worst ""
    foreach scene $scenes {
        set outputs [get_ports -filter "direction == output" $ports]
        foreach end [find_timing_paths -scenes $scene -path_delay min -to $outputs -sort_by_slack] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} { error "cts: no hold path to $ports in $scenes" }
    return $worst
}

set port_margin 15.0
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_net    [[$block findBTerm clk_cfg_out] getNet]
set port_buffer [[$port_net getFirstOutput] getInst]
set port_delays {}
for {set count 1} {$count <= 5} {incr count} {
    set shift_hold [port_hold {shift_slow shift_fast} clk_cfg_out]
    set cfg_hold   [port_hold {func_slow func_fast} {cfg_*}]
    puts [format "cts: clk_cfg_out shift hold %.2f ps, cfg_* outputs func hold %.2f ps, %d delay buffers" \
        $shift_hold $cfg_hold [llength $port_delays]]
    if {$shift_hold >= $port_margin || $count == 5} break

    set input  [$port_buffer findITerm A]
    set source [$input getNet]
    set delay  [odb::dbInst_create $block $port_master clk_cfg_out_delay$count]
    set net    [odb::dbNet_create $block clk_cfg_out_delay_net$count]
    $input disconnect
    $input connect $net
    [$delay findITerm A] connect $source
    [$delay findITerm Y] connect $net
    $delay setLocation {*}[$port_buffer getLocation]
    $delay setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
    lappend port_delays [$delay getName]
    set port_buffer $delay
}
if {[llength $port_delays]} { set_dont_touch [get_cells $port_delays] }

# ============================================================================
# Reports
# ============================================================================

detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
set report $layout_dir/4_1_cts
report_cts -out_file $report.cts.txt
report_clock_skew > $report.skew.txt
report_worst_slack -max
report_worst_slack -min

check_supplies    4_1_cts
check_constrained 4_1_cts

save_stage 4_1_cts

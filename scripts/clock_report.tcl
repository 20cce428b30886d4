# ============================================================================
# clock_report.tcl   Clock arrival and slew on the routed block
# ============================================================================

# Run by the layout tool with DB, CORNER (ss, tt or ff), MODE, SDC and OUT in
# the environment. The report lists every sink and tree pin of the clock
# network, as scripts/check_clocks.tcl reads it.
source build/kit/kit.tcl

set corner [string tolower $::env(CORNER)]
set mode   $::env(MODE)
set sdc    $::env(SDC)
if {![info exists ::kit(lib,$corner)]} { error "clock_report: no libraries for corner $corner" }

foreach lib [concat $::kit(lib,$corner) $::kit(lib,macros)] { read_liberty $lib }
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::kit(platform)/rcx_patterns.rules

# ============================================================================
# Clock-path slew limit
# ============================================================================

# The limit is taken from the mode's constraints as written. A limit given
# through a variable cannot be read here and stops the report.
set slew_limit none
set channel [open $sdc]
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
    if {![regexp {set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)} $line -> value]} {
        error "clock_report: cannot read the clock-path limit in: $line"
    }
    set slew_limit $value
}
close $channel

# ============================================================================
# Clock network
# ============================================================================

# The network is traced from the clk port through buffers, inverters and
# clock gates. Sinks are register and macro clock pins, and a sink behind
# the divider's gate belongs to clk_cfg.
set block [ord::get_db_block]
set port  [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "clock_report: no net on port clk" }

set divider_gates [get_cells -filter "ref_name =~ ICG*" u_clkdiv.*]
if {[llength $divider_gates] != 1} { error "clock_report: expected one clock gate in u_clkdiv" }
set divider_gate [get_full_name $divider_gates]

proc sta_pin {iterm} {
    sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

set sinks {}
set tree  {}
set other {}
set queue [list [list [$port getNet] clk]]
set seen  {}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net clock
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1

    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend tree [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        set name   [$inst getName]/$pin

        if {[[$inst getMaster] isBlock]} {
            lappend sinks [list $clock macro $iterm]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            lappend tree [list pin $name]
            set next [output_net $inst]
            if {$next ne "NULL"} { lappend queue [list $next $clock] }
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            lappend tree [list pin $name]
            set next [$inst findITerm GCLK]
            if {[$next getNet] ne "NULL"} {
                set next_clock [expr {[$inst getName] eq $divider_gate ? "clk_cfg" : $clock}]
                lappend queue [list [$next getNet] $next_clock]
            }
        } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
            lappend sinks [list $clock register $iterm]
        } else {
            lappend other $name
        }
    }
}

# ============================================================================
# Report
# ============================================================================

proc ps {value} {
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e9} { return none }
    format %.2f $value
}

set channel [open $::env(OUT) w]
puts $channel "corner $corner"
puts $channel "mode $mode"
puts $channel "slew_limit $slew_limit"
foreach entry $sinks {
    lassign $entry clock kind iterm
    set pin [sta_pin $iterm]
    puts $channel [format "sink %s %s %s %s %s" $clock $kind \
        [ps [get_property $pin arrival_max_rise]] [ps [get_property $pin arrival_min_rise]] \
        [get_full_name $pin]]
    lappend tree [list pin [get_full_name $pin]]
}
foreach entry $tree {
    lassign $entry kind name
    set pin [expr {$kind eq "port" ? [get_ports $name] : [sta::find_pin $name]}]
    puts $channel [format "tree %s %s" [ps [get_property $pin slew_max]] $name]
}
foreach name $other {
    puts $channel "other $name"
}
puts $channel "end [llength $sinks] [llength $tree] [llength $other]"
close $channel
puts "clock_report: $corner $mode, [llength $sinks] sinks, [llength $tree] tree pins, [llength $other] other loads"

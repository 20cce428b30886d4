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
# Clock-path slew limits
# ============================================================================

# The limits are taken from the mode's constraints as written, by clock. A
# limit given through a variable, on one edge only, or on objects that are
# not named clocks cannot be read here and stops the report.
set clock_names [lmap clock [all_clocks] { get_property $clock name }]
set sdc_limits {}
set channel [open $sdc]
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*set_max_transition\s} $line]} continue
    set readable [regexp {^\s*set_max_transition((?:\s+-[a-z_]+)*)\s+([0-9.]+)\s+\[get_clocks\s+(?:\{([^\}]*)\}|([^\s\]]+))\]\s*$} \
        $line -> options value braced bare]
    if {!$readable} {
        if {[string match *-clock_path* $line] || [string match *get_clocks* $line]} {
            error "clock_report: cannot read the clock-path limit in: $line"
        }
        continue
    }
    foreach option $options {
        if {$option ni {-clock_path -data_path}} { error "clock_report: cannot read the clock-path limit in: $line" }
    }
    if {"-data_path" in $options && "-clock_path" ni $options} continue
    foreach name [concat $braced $bare] {
        if {$name ni $clock_names} { error "clock_report: $name has a clock-path limit but is no clock of $mode" }
        dict set sdc_limits $name $value
    }
}
close $channel

# The divider's branch is timed by clk where the mode has no clk_cfg, as in
# scan shift, and then holds clk's limit.
set branch_clocks [dict create clk clk clk_cfg [expr {"clk_cfg" in $clock_names ? "clk_cfg" : "clk"}]]
set limits {}
dict for {branch clock} $branch_clocks {
    dict set limits $branch [expr {[dict exists $sdc_limits $clock] ? [dict get $sdc_limits $clock] : "none"}]
}

# ============================================================================
# Clock network
# ============================================================================

# The network is traced from the clk port through buffers, inverters and
# clock gates. Sinks are register and macro clock pins, and a pin behind
# the divider's gate belongs to clk_cfg. Any other cell that the clock
# reaches, such as a clock mux, is traced through and listed as other.
set block [ord::get_db_block]
set port  [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "clock_report: no net on port clk" }

set divider_gates [get_cells -filter "ref_name =~ ICG*" u_clkdiv.*]
if {[llength $divider_gates] != 1} { error "clock_report: expected one clock gate in u_clkdiv" }
set divider_gate [get_full_name $divider_gates]

proc iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc outputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend found $iterm }
    }
    return $found
}

set sinks {}
set tree  [list [list clk port clk]]
set other {}
set queue [list [list [$port getNet] clk]]
set seen  {}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net clock
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1

    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend tree [list $clock port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        set name   [iterm_name $iterm]

        if {[[$inst getMaster] isBlock]} {
            lappend sinks [list $clock macro $name]
            lappend tree  [list $clock pin $name]
        } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
            lappend sinks [list $clock register $name]
            lappend tree  [list $clock pin $name]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            set next_clock [expr {[$inst getName] eq $divider_gate ? "clk_cfg" : $clock}]
            set gclk [$inst findITerm GCLK]
            lappend tree [list $clock pin $name] [list $next_clock pin [iterm_name $gclk]]
            if {[$gclk getNet] ne "NULL"} { lappend queue [list [$gclk getNet] $next_clock] }
        } elseif {[regexp {^(ICG|SDF|DFF)} $master]} {
            lappend other $name
        } else {
            if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { lappend other $name }
            lappend tree [list $clock pin $name]
            foreach output [outputs $inst] {
                lappend tree [list $clock pin [iterm_name $output]]
                if {[$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $clock] }
            }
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

proc sta_object {kind name} {
    if {$kind eq "port"} { return [get_ports -quiet $name] }
    return [sta::find_pin $name]
}

# Worse of the rising and falling slew, or none where either is missing
proc slew {object} {
    if {$object eq "" || $object eq "NULL"} { return none }
    set values {}
    foreach property {slew_max_rise slew_max_fall} {
        if {[catch { get_property $object $property } value]} { return none }
        set value [ps $value]
        if {$value eq "none"} { return none }
        lappend values $value
    }
    format %.2f [tcl::mathfunc::max {*}$values]
}

# The timer's name, in which brackets are not escaped
proc shown {object name} {
    if {$object eq "" || $object eq "NULL"} { return $name }
    get_full_name $object
}

proc arrival {object property} {
    if {$object eq "" || $object eq "NULL" || [catch { get_property $object $property } value]} { return none }
    ps $value
}

set channel [open $::env(OUT) w]
puts $channel "corner $corner"
puts $channel "mode $mode"
dict for {branch limit} $limits {
    puts $channel "limit $branch $limit [dict get $branch_clocks $branch]"
}
foreach entry $sinks {
    lassign $entry clock kind name
    set pin [sta::find_pin $name]
    puts $channel [format "sink %s %s %s %s %s" $clock $kind \
        [arrival $pin arrival_max_rise] [arrival $pin arrival_min_rise] [shown $pin $name]]
}
set unread 0
foreach entry $tree {
    lassign $entry clock kind name
    set object [sta_object $kind $name]
    set value  [slew $object]
    if {$value eq "none"} { incr unread }
    puts $channel "tree $clock $value [shown $object $name]"
}
foreach name $other {
    puts $channel "other [shown [sta::find_pin $name] $name]"
}
puts $channel "end [llength $sinks] [llength $tree] [llength $other] [dict size $limits]"
close $channel
puts "clock_report: $corner $mode, [llength $sinks] sinks, [llength $tree] tree pins ($unread without slew),\
    [llength $other] other loads, limits [join [lmap {branch limit} $limits { list $branch $limit }] {, }]"

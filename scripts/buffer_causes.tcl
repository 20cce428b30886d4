# ============================================================================
# buffer_causes.tcl   Layout buffers and inverters by cause and stage
# ============================================================================

# Run by the layout tool with DBS (the stage databases in flow order, the
# floorplan first) and OUT in the environment. The floorplan holds the
# netlist as synthesized, so its buffers and inverters count as synthesized.
source flow/settings.tcl

foreach name {DBS OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts stderr "buffer_causes: $name is not set"
        exit 2
    }
}
set databases $::env(DBS)
set out       $::env(OUT)

set missing {}
foreach db $databases {
    if {![file readable $db]} { lappend missing $db }
}
if {[llength $missing]} {
    puts stderr "buffer_causes: FAIL [llength $missing] missing stage databases: [join $missing {, }]"
    exit 1
}

# ============================================================================
# Steps of the flow
# ============================================================================

# Repair steps run by each stage script. A stage that is not listed adds no
# buffer or inverter.
set stage_steps {
    3_1_global_place  {placement}
    3_3_scan_enable   {scan_tree}
    3_4_detail_place  {ports design}
    4_1_cts           {tree}
    4_3_repair        {setup hold}
    5_route           {design setup hold}
    5_2_eco           {design setup hold}
}

# Instance prefixes and the steps that use them. load_slew buffers come from
# design repair, and also from setup repair in a stage without design
# repair. rebuffer cells come from the repair inside timing-driven global
# placement, or from setup repair after it. remap inverters are cones of
# logic that setup repair rebuilt.
set prefix_steps {
    clkbuf    {tree}
    hold      {hold}
    input     {ports}
    output    {ports}
    load      {design setup}
    rebuffer  {placement setup}
    remap     {setup}
    scan      {scan_tree}
}

set causes {synthesized placement ports design setup scan_tree scan_enable tree port_clock hold_macro hold_scan hold_other unclassified}
set headings {synth place ports design setup scan_tre scan_en tree port_clk hold_mac hold_scn hold_oth unclass}
set cause_titles {
    synthesized   "synthesized netlist"
    placement     "repair inside timing-driven global placement"
    ports         "port buffers (buffer_ports)"
    design        "design repair (slew, capacitance, fanout, wire length)"
    setup         "setup repair (rebuffering, rebuilt logic)"
    scan_tree     "designed buffer tree of the scan enable port"
    scan_enable   "cells on the scan enable port's tree, by any repair"
    tree          "clock tree, macro clock buffers included"
    port_clock    "delay buffers of the forwarded clock port clk_cfg_out"
    hold_macro    "hold repair, reaching only macro inputs"
    hold_scan     "hold repair, reaching only scan inputs"
    hold_other    "hold repair, reaching other or mixed loads"
    unclassified  "no rule applies"
}

# ============================================================================
# Cells and nets
# ============================================================================

# Buffers and inverters are the kit's INVBUF cells.
proc is_buffer_master {master} {
    regexp {^(BUF|HB|INV|CKINV)[A-Za-z0-9]*_ASAP7_} [$master getName]
}

proc kind_of {master} {
    expr {[regexp {^(BUF|HB)} [$master getName]] ? "buffer" : "inverter"}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Loads reached from a net through further buffers and inverters, as
# {kind name} pairs: macro (a signal input of a macro), scan (a scan input),
# port or logic.
proc end_loads {net {seen {}}} {
    set loads {}
    if {$net eq "NULL"} { return $loads }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[is_buffer_master $master]} {
            set next [output_net $inst]
            if {$next eq "NULL" || [$next getName] in $seen} continue
            lappend seen [$next getName]
            lappend loads {*}[end_loads $next $seen]
        } elseif {[$master isBlock] && [$iterm isInputSignal]} {
            lappend loads [list macro [$inst getName]]
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend loads [list scan [$inst getName]]
        } else {
            lappend loads [list logic [$inst getName]]
        }
    }
    foreach bterm [$net getBTerms] { lappend loads [list port [$bterm getName]] }
    return $loads
}

# A hold cell counts at the macro inputs when every load that it reaches,
# also through later hold or load buffers in its chain, is a macro input.
# Hold repair chains its buffers, so most of them drive another buffer and
# no macro pin directly.
proc hold_target {inst} {
    set loads [end_loads [output_net $inst]]
    set kinds [lsort -unique [lmap load $loads { lindex $load 0 }]]
    if {$kinds eq "macro"} {
        return [list hold_macro [lsort -unique [lmap load $loads { lindex $load 1 }]]]
    }
    if {$kinds eq "scan"} { return [list hold_scan {}] }
    return [list hold_other {}]
}

# Port from which a cell is fed through buffers and inverters alone
proc source_port {inst} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
            }
            return ""
        }
        set inst [$driver getInst]
        if {![is_buffer_master [$inst getMaster]]} { return "" }
    }
    return ""
}

# Cause of a cell that is new in a stage. The scan enable has a designed
# tree of its own, and any cell that a repair adds behind its port counts
# apart, as a cost of scan that the plan allows none of.
proc new_cause {inst stage first} {
    set cause [step_cause $inst $stage $first]
    if {$cause in {placement design setup hold} && [source_port $inst] eq $::scan(enable)} {
        return scan_enable
    }
    return $cause
}

proc step_cause {inst stage first} {
    set name [$inst getName]
    if {!$first && [regexp {^clk_cfg_out_delay[0-9]+$} $name] && $stage eq "4_1_cts"} { return port_clock }
    if {!$first && [regexp {^scan_en_tree_} $name] && $stage eq "3_3_scan_enable"} { return scan_tree }
    if {![regexp {^([a-z]+)[_0-9]} $name -> prefix] || ![dict exists $::prefix_steps $prefix]} {
        return [expr {$first ? "synthesized" : "unclassified"}]
    }
    if {$first || ![dict exists $::stage_steps $stage]} { return unclassified }
    foreach step [dict get $::prefix_steps $prefix] {
        if {$step ni [dict get $::stage_steps $stage]} continue
        if {$step eq "tree"} {
            set net [output_net $inst]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { return unclassified }
        }
        return $step
    }
    return unclassified
}

# ============================================================================
# Stages
# ============================================================================

set previous   [dict create]
set stages     {}
set odd_cells  {}
set first 1
foreach db $databases {
    set stage [file rootname [file tail $db]]
    lappend stages $stage
    ord::clear
    if {[catch {read_db $db} message]} {
        puts stderr "buffer_causes: FAIL cannot read $db: $message"
        exit 1
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        puts stderr "buffer_causes: FAIL $db holds no block"
        exit 1
    }

    # A cell keeps the cause that it was given in the stage where it first
    # appeared. Only a hold cell is judged again, by the loads that it
    # reaches in this stage, because later repair can rebuffer its net.
    set current [dict create]
    foreach cause $causes {
        dict set count($stage) $cause 0
        dict set added($stage) $cause 0
        dict set removed($stage) $cause 0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_buffer_master $master]} continue
        set name [$inst getName]
        if {[dict exists $previous $name]} {
            set cause [dict get $previous $name]
            set new 0
        } else {
            set cause [new_cause $inst $stage $first]
            set new 1
        }
        set shown $cause
        if {$cause in {hold hold_macro hold_scan hold_other}} {
            lassign [hold_target $inst] shown macros
            set cause hold
            foreach macro $macros { dict incr hold_macros($stage) $macro }
        }
        if {$shown eq "unclassified" && $new} {
            lappend odd_cells [list $stage $name [$master getName]]
        }
        dict set current $name $cause
        dict set shown_cause($stage) $name $shown
        dict incr count($stage) $shown
        dict incr kinds($stage) "$shown [kind_of $master]"
        if {$new && !$first} { dict incr added($stage) $shown }
    }
    if {!$first} {
        set before [lindex $stages end-1]
        dict for {name cause} $previous {
            if {![dict exists $current $name]} {
                dict incr removed($stage) [dict get $shown_cause($before) $name]
            }
        }
        array unset shown_cause $before
    }
    set total($stage) [dict size $current]
    puts [format "buffer_causes: %-18s %6d buffers and inverters" $stage $total($stage)]
    set previous $current
    set first 0
}

# ============================================================================
# Report
# ============================================================================

set last [lindex $stages end]

set channel [open $out w]
puts $channel "# Buffers and inverters (kit cells BUF*, HB*, INV*, CKINV*) by cause"
puts $channel "# databases: [join $databases { }]"
puts $channel "#"
foreach cause $causes heading $headings {
    puts $channel [format "#   %-9s %s" $heading [dict get $cause_titles $cause]]
}

puts $channel ""
puts $channel "count by stage"
puts $channel [format "%-18s %7s %s" stage total [join [lmap heading $headings { format %10s $heading }] ""]]
foreach stage $stages {
    set cells [lmap cause $causes { format %10d [dict get $count($stage) $cause] }]
    puts $channel [format "%-18s %7d %s" $stage $total($stage) [join $cells ""]]
}

puts $channel ""
puts $channel "added and removed by stage"
puts $channel [format "%-18s %7s %s" stage change [join [lmap heading $headings { format %10s $heading }] ""]]
foreach stage [lrange $stages 1 end] {
    foreach {label table} [list added added($stage) removed removed($stage)] {
        set values [lmap cause $causes { dict get [set $table] $cause }]
        if {[tcl::mathop::+ {*}$values] == 0} continue
        set sign [expr {$label eq "added" ? "+" : "-"}]
        set cells [lmap value $values { format %10s [expr {$value ? "$sign$value" : "0"}] }]
        puts $channel [format "%-18s %7s %s" $stage $label [join $cells ""]]
    }
}

set first_stage [lindex $stages 0]
puts $channel ""
puts $channel [format "change from %s to %s: %+d" $first_stage $last [expr {$total($last) - $total($first_stage)}]]

puts $channel ""
puts $channel "$last by cause and kind"
puts $channel [format "%-12s %9s %9s" cause buffers inverters]
foreach cause $causes heading $headings {
    set buffers   [expr {[dict exists $kinds($last) "$cause buffer"]   ? [dict get $kinds($last) "$cause buffer"]   : 0}]
    set inverters [expr {[dict exists $kinds($last) "$cause inverter"] ? [dict get $kinds($last) "$cause inverter"] : 0}]
    puts $channel [format "%-12s %9d %9d" $heading $buffers $inverters]
}

puts $channel ""
puts $channel "$last hold cells at the inputs of each macro"
if {[info exists hold_macros($last)]} {
    foreach macro [lsort [dict keys $hold_macros($last)]] {
        puts $channel [format "%-28s %6d" $macro [dict get $hold_macros($last) $macro]]
    }
}

puts $channel ""
if {[llength $odd_cells]} {
    puts $channel "unclassified cells"
    foreach cell $odd_cells { puts $channel "  [join $cell {  }]" }
    puts $channel "FAIL [llength $odd_cells] buffers and inverters unclassified"
} else {
    puts $channel "PASS every buffer and inverter classified"
}
close $channel

if {[llength $odd_cells]} {
    foreach cell [lrange $odd_cells 0 49] { puts "buffer_causes: unclassified [join $cell {  }]" }
    puts stderr "buffer_causes: FAIL [llength $odd_cells] buffers and inverters unclassified, listed in $out"
    exit 1
}
puts "buffer_causes: PASS [llength $stages] databases, $total($last) buffers and inverters in $last"

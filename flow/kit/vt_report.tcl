#!/usr/bin/env tclsh
# ============================================================================
# vt_report.tcl   Instances per Vt class of netlists and DEF files
# ============================================================================

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh flow/kit/vt_report.tcl KIT_FOLDER NAME=NETLIST_OR_DEF.."
    exit 2
}
lassign $argv kit_folder
set inputs [lrange $argv 1 end]

# Faults are listed below the table.
set faults {}
proc fail {text} {
    lappend ::faults "vt_report: FAIL $text"
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set data [read $channel]
    close $channel
    return $data
}

proc lef_macros {paths} {
    set names {}
    foreach path $paths {
        foreach {match name} [regexp -all -inline -line {^\s*MACRO\s+(\S+)} [read_text $path]] {
            dict set names $name 1
        }
    }
    return $names
}

# ============================================================================
# Set-up
# ============================================================================

if {[catch {source [file join $kit_folder kit.tcl]} message]} {
    puts "vt_report: FAIL kit $kit_folder: $message"
    exit 1
}
if {[catch {
    set cell_masters  [lef_macros $::kit(lef,cells)]
    set macro_masters [lef_macros $::kit(lef,macros)]
} message]} {
    puts "vt_report: FAIL kit $kit_folder: $message"
    exit 1
}
if {![dict size $cell_masters] || ![dict size $macro_masters]} {
    puts "vt_report: FAIL kit $kit_folder: its LEF names no cell or no macro"
    exit 1
}

# ============================================================================
# Classes
# ============================================================================

set labels {
    LVT      LVT
    RVT      RVT
    SLVT     SLVT
    SRAM_VT  {SRAM Vt}
    MACRO    {SRAM macros}
    NO_VT    {no Vt class}
    UNKNOWN  unclassified
}

# A cell the set-up does not hold is unknown, unless its name carries a
# barred Vt tag. Those views are never read, so the name alone decides.
proc classify {cell} {
    if {[dict exists $::macro_masters $cell]} { return MACRO }
    if {[regexp {_ASAP7_75t_(SL|SRAM)$} $cell -> tag]} {
        return [dict get {SL SLVT SRAM SRAM_VT} $tag]
    }
    if {![dict exists $::cell_masters $cell]} { return UNKNOWN }
    if {[regexp {_ASAP7_75t_(L|R)$} $cell -> tag]} {
        return [dict get {L LVT R RVT} $tag]
    }
    return NO_VT
}

# ============================================================================
# Verilog netlist
# ============================================================================

set declarations {
    input output inout wire reg tri wand wor supply0 supply1
    assign parameter localparam defparam
}

# Returns the flattened count of each cell. A statement that is not
# understood fails the input, and the cells found are still classified.
proc verilog_cells {name text} {
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all -line {//.*$} $text { } text
    regsub -all {\(\*.*?\*\)} $text { } text

    # Escaped names end at white space and may hold any other character, a
    # semicolon too, so they are replaced before the text is split.
    regsub -all {\\\S+} $text { escaped_name } text
    regsub -all {\mendmodule\M} $text {;endmodule;} text

    set module ""
    set modules {}
    set unparsed {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        set word [lindex [regexp -inline {^\S+} $statement] 0]

        if {$word eq "module"} {
            if {$module ne "" || ![regexp {^module\s+([A-Za-z_][A-Za-z0-9_$]*)} $statement -> module]} {
                lappend unparsed $statement
                continue
            }
            dict set modules $module {}
        } elseif {$word eq "endmodule"} {
            if {$module eq ""} { lappend unparsed $statement }
            set module ""
        } elseif {$module eq ""} {
            lappend unparsed $statement
        } elseif {$word in $::declarations} {
            continue
        } elseif {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+[A-Za-z_][A-Za-z0-9_$]*\s*(?:\[[0-9:]+\]\s*)?\(.*\)$} \
                       $statement -> cell]} {
            dict update modules $module cells { dict incr cells $cell }
        } else {
            lappend unparsed $statement
        }
    }
    if {$module ne ""} { lappend unparsed "module $module without endmodule" }

    if {[llength $unparsed]} {
        set first [string range [regsub -all {\s+} [lindex $unparsed 0] { }] 0 79]
        fail "$name: statements not understood: [llength $unparsed], the first: $first"
    }
    if {![dict size $modules]} {
        fail "$name: no module"
        return {}
    }

    set children {}
    dict for {parent cells} $modules {
        foreach cell [dict keys $cells] {
            if {[dict exists $modules $cell]} { dict set children $cell 1 }
        }
    }
    set tops [lmap module [dict keys $modules] {
        if {[dict exists $children $module]} continue
        set module
    }]
    if {[llength $tops] != 1} {
        fail "$name: [llength $tops] top modules ([join $tops {, }]), expected one"
        return {}
    }
    return [flatten $name $modules [lindex $tops 0] {}]
}

proc flatten {name modules module path} {
    if {$module in $path} {
        fail "$name: module $module instantiates itself"
        return {}
    }
    set counts {}
    dict for {cell count} [dict get $modules $module] {
        if {[dict exists $modules $cell]} {
            dict for {inner number} [flatten $name $modules $cell [concat $path $module]] {
                dict incr counts $inner [expr {$count * $number}]
            }
        } else {
            dict incr counts $cell $count
        }
    }
    return $counts
}

# ============================================================================
# DEF components
# ============================================================================

proc def_cells {name text} {
    set start [string first "\nCOMPONENTS " $text]
    set end   [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < $start} {
        fail "$name: no COMPONENTS section"
        return {}
    }
    set section [string range $text [expr {$start + 1}] [expr {$end - 1}]]
    if {![regexp {^COMPONENTS\s+([0-9]+)\s*;} $section header declared]} {
        fail "$name: COMPONENTS line not understood"
        return {}
    }

    set counts {}
    set found 0
    set unparsed {}
    foreach statement [split [string range $section [string length $header] end] ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        if {[regexp {^-\s+\S+\s+(\S+)} $statement -> cell]} {
            dict incr counts $cell
            incr found
        } else {
            lappend unparsed $statement
        }
    }
    if {[llength $unparsed]} {
        set first [string range [regsub -all {\s+} [lindex $unparsed 0] { }] 0 79]
        fail "$name: components not understood: [llength $unparsed], the first: $first"
    }
    if {$found != $declared} {
        fail "$name: $found components listed, $declared declared"
    }
    return $counts
}

# ============================================================================
# Counts
# ============================================================================

set names  {}
set report {}
foreach input $inputs {
    if {![regexp {^([^=]+)=(.+)$} $input -> name path]} {
        set name [file tail $input]
        set path $input
    }
    if {$name in $names} {
        fail "$name: named twice"
        continue
    }
    lappend names $name

    if {[catch {read_text $path} text]} {
        fail "$name: cannot read $path"
        continue
    }
    if {[regexp {\.def(\.gz)?$} $path]} {
        set cells [def_cells $name $text]
    } elseif {[regexp {\.(v|vg)(\.gz)?$} $path]} {
        set cells [verilog_cells $name $text]
    } else {
        fail "$name: $path is neither Verilog (.v) nor DEF (.def)"
        continue
    }
    unset text
    if {![dict size $cells]} {
        fail "$name: no cell instance in $path"
        continue
    }

    set totals [dict map {class label} $labels { set label 0 }]
    set members {}
    dict for {cell count} $cells {
        set class [classify $cell]
        dict incr totals $class $count
        dict lappend members $class $cell
    }
    dict set report $name $totals

    foreach {class kind} {SLVT SLVT SRAM_VT SRAM-Vt UNKNOWN unclassified} {
        set count [dict get $totals $class]
        if {!$count} continue
        set noun [expr {$count == 1 ? "instance" : "instances"}]
        set barred [lsort [dict get $members $class]]
        fail "$name: $count $kind $noun, of [join [lrange $barred 0 4] {, }]"
    }
    if {[dict get $totals LVT] + [dict get $totals RVT] == 0} {
        fail "$name: no LVT or RVT instance, so nothing was checked"
    }
}

# ============================================================================
# Report
# ============================================================================

# An input that could not be counted shows a dash.
proc column {name value} {
    if {![dict exists $::report $name]} { return [format %13s -] }
    return [format %13d $value]
}

puts "vt_report: set-up $::kit(root)"
puts [format "%-14s%s" "Vt class" [join [lmap name $names { format %13s $name }] ""]]
dict for {class label} $labels {
    set row [format %-14s $label]
    foreach name $names {
        append row [column $name [expr {[dict exists $report $name] ? [dict get $report $name $class] : 0}]]
    }
    puts $row
}
set row [format %-14s total]
foreach name $names {
    set total 0
    if {[dict exists $report $name]} {
        set total [tcl::mathop::+ {*}[dict values [dict get $report $name]]]
    }
    append row [column $name $total]
}
puts $row

if {[llength $faults]} {
    puts [join $faults \n]
    puts "vt_report: FAIL [llength $faults] of the checks on [join $names {, }]"
    exit 1
}
puts "vt_report: PASS no SLVT instance in [join $names {, }]"

#!/usr/bin/env tclsh
# ============================================================================
# compare_models.tcl   Timing model against the routed block
# ============================================================================

# tclsh scripts/compare_models.tcl MODEL TOLERANCE GROUPS FIGURES...
#   MODEL is the Liberty view. A model figure may lie at most TOLERANCE ps
#   below the block's.
#   GROUPS is a list of {name mode pattern reference}, where reference is
#   clk or a forwarded clock. Each FIGURES file comes from
#   scripts/model_timing.tcl, with the mode as its second word of name
#   (figures_MODE.txt).
if {[llength $argv] < 4} {
    puts stderr "usage: tclsh scripts/compare_models.tcl MODEL TOLERANCE GROUPS FIGURES..."
    exit 2
}
set argv [lassign $argv model tolerance groups]

set failures 0
proc fail {text} {
    puts "compare_models: FAIL $text"
    incr ::failures
}

proc read_lines {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    split [string map [list "\\\n" ""] $text] \n
}

proc numbers {text} {
    set values {}
    foreach row [regexp -all -inline {"[^"]*"} $text] {
        lappend values [split [string trim $row {" }] ,]
    }
    return $values
}

# ============================================================================
# Model
# ============================================================================

# Templates, and for each pin its timing groups as dicts of related_pin,
# timing_type, sdf_cond and tables {variables indices values}.
proc read_model {path} {
    if {![file readable $path]} { fail "no model $path"; return {} }
    set templates {}
    set pins {}
    set stack {}
    set template ""
    set pin ""
    set timing {}
    set table ""
    set table_data {}
    foreach line [read_lines $path] {
        set line [string trim $line]
        if {$line eq "" || [string match /\** $line]} continue
        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
            lappend stack $group
            switch -- $group {
                lu_table_template { set template $name; dict set templates $name {variables {} indices {}} }
                pin     { set pin $name }
                timing  { set timing [dict create related_pin "" timing_type "" sdf_cond "" tables {}] }
                default {
                    if {$pin ne "" && [lsearch $stack timing] >= 0} {
                        set table $group
                        set table_data [dict create template $name indices {} values {}]
                    }
                }
            }
            continue
        }
        if {$line eq "\}"} {
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            switch -- $group {
                lu_table_template { set template "" }
                pin     { set pin "" }
                timing  { dict lappend pins $pin $timing }
                default {
                    if {$table eq $group} {
                        dict set timing tables $table $table_data
                        set table ""
                    }
                }
            }
            continue
        }
        if {$template ne ""} {
            if {[regexp {^variable_(\d)\s*:\s*(\w+)\s*;$} $line -> at variable]} {
                dict set templates $template variables $at $variable
            } elseif {[regexp {^index_(\d)\s*\((.*)\)\s*;$} $line -> at text]} {
                dict set templates $template indices $at [lindex [numbers $text] 0]
            }
            continue
        }
        if {$table ne ""} {
            if {[regexp {^values\s*\((.*)\)\s*;$} $line -> text]} {
                dict set table_data values [numbers $text]
            } elseif {[regexp {^index_(\d)\s*\((.*)\)\s*;$} $line -> at text]} {
                dict set table_data indices $at [lindex [numbers $text] 0]
            } else {
                fail "$path: unparsed line in a table: $line"
            }
            continue
        }
        if {$pin ne "" && [lindex $stack end] eq "timing"} {
            if {[regexp {^(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
                dict set timing $key $value
            }
        }
    }
    if {[llength $stack]} { fail "$path: [llength $stack] groups left open" }
    return [list $templates $pins]
}

# Linear interpolation along one index, extrapolated beyond its ends
proc interpolate {indices values at} {
    if {[llength $indices] == 1} { return [lindex $values 0] }
    set last [expr {[llength $indices] - 2}]
    set low 0
    while {$low < $last && $at > [lindex $indices $low+1]} { incr low }
    set x0 [lindex $indices $low]
    set x1 [lindex $indices $low+1]
    set y0 [lindex $values $low]
    set y1 [lindex $values $low+1]
    expr {$y0 + ($y1 - $y0) * ($at - $x0) / double($x1 - $x0)}
}

# A table's value where each of its variables takes the value in point
proc lookup {templates table point} {
    set name [dict get $table template]
    set values [dict get $table values]
    if {$name eq "scalar"} { return [lindex $values 0 0] }
    if {![dict exists $templates $name]} { fail "no template $name"; return 0 }
    set variables [dict get $templates $name variables]
    set indices [dict merge [dict get $templates $name indices] [dict get $table indices]]
    set at {}
    foreach number [lsort [dict keys $variables]] {
        set variable [dict get $variables $number]
        if {![dict exists $point $variable]} { fail "no value for $variable"; return 0 }
        lappend at [dict get $point $variable]
    }
    if {[llength $at] == 1} {
        return [interpolate [dict get $indices 1] [lindex $values 0] [lindex $at 0]]
    }
    set column {}
    foreach row $values {
        lappend column [interpolate [dict get $indices 2] $row [lindex $at 1]]
    }
    interpolate [dict get $indices 1] $column [lindex $at 0]
}

# The worst value of the named tables over the matching timing groups
proc model_figure {pin type late point tables} {
    lassign $::model templates pins
    if {![dict exists $pins $pin]} { return "" }
    set found ""
    foreach timing [dict get $pins $pin] {
        if {[dict get $timing related_pin] ne "clk" || [dict get $timing timing_type] ne $type} continue
        if {($late && [dict get $timing sdf_cond] ne "") || (!$late && [dict get $timing sdf_cond] eq "")} continue
        foreach name $tables {
            if {![dict exists $timing tables $name]} continue
            set value [lookup $templates [dict get $timing tables $name] $point]
            if {$found eq "" || ($late && $value > $found) || (!$late && $value < $found)} { set found $value }
        }
    }
    return $found
}

# ============================================================================
# Block figures
# ============================================================================

proc read_figures {path} {
    if {![file readable $path]} { fail "no figures $path"; return {} }
    set found [dict create ports {} forwarded {}]
    set ended 0
    foreach line [read_lines $path] {
        if {[string match #* $line]} continue
        set words [split $line]
        switch -- [lindex $words 0] {
            corner { dict set found corner [lindex $words 1] }
            sdc - "" {}
            clock_slew { dict set found clock_slew [lindex $words 1] }
            derate {
                if {[llength $words] != 3} { fail "$path: unparsed line: $line"; continue }
                dict set found derate [lrange $words 1 2]
            }
            forwarded {
                if {[llength $words] != 5} { fail "$path: unparsed line: $line"; continue }
                lassign $words - clock late early load
                dict set found forwarded $clock [list $late $early $load]
            }
            input - output {
                if {[llength $words] == 3 && [lindex $words 2] eq "none"} {
                    dict set found ports [lindex $words 1] [list [lindex $words 0]]
                } elseif {[llength $words] == 7} {
                    lassign $words direction port clock figure credit condition pin
                    dict set found ports $port [list $direction $clock $figure $credit $condition $pin]
                } else {
                    fail "$path: unparsed line: $line"
                }
            }
            end { set ended 1 }
            default { fail "$path: unparsed line: $line" }
        }
    }
    if {!$ended} { fail "$path has no end line" }
    foreach key {clock_slew derate} {
        if {![dict exists $found $key]} { fail "$path has no $key line" }
    }
    return $found
}

# ============================================================================
# Comparison
# ============================================================================

set model [read_model $model]
set by_mode {}
foreach path $argv {
    if {![regexp {_([a-z]+)\.txt$} $path -> mode]} { fail "no mode in the name $path"; continue }
    dict set by_mode $mode [read_figures $path]
}

# Arrival of a forwarded clock at its port, by the model and by the block
proc forwarded {figures clock late} {
    if {![dict exists $figures forwarded $clock]} { fail "no arrival of $clock"; return {0 0} }
    lassign [dict get $figures forwarded $clock] block_late block_early load
    set point [dict create input_net_transition [dict get $figures clock_slew] total_output_net_capacitance $load]
    set modelled [model_figure $clock combinational $late $point {cell_rise}]
    if {$modelled eq ""} { fail "the model has no arc from clk to $clock"; return {0 0} }
    lassign [dict get $figures derate] early_derate late_derate
    set modelled [expr {$modelled * ($late ? $late_derate : $early_derate)}]
    list $modelled [expr {$late ? $block_late : $block_early}]
}

# A negative gap is a model that promises more than the block gives: a
# setup or clock-to-output below the block's.
set rows {}
set details {}
set pessimistic 0
foreach group $groups {
    lassign $group name mode pattern reference
    if {![dict exists $by_mode $mode]} { fail "$name: no figures of mode $mode"; continue }
    set figures [dict get $by_mode $mode]
    lassign [dict get $figures derate] early_derate late_derate
    set slew [dict get $figures clock_slew]
    foreach direction {input output} {
        set worst {}
        set low  {}
        set high {}
        dict for {port entry} [dict get $figures ports] {
            if {![string match $pattern $port] || [lindex $entry 0] ne $direction} continue
            if {[llength $entry] == 1} {
                if {[model_figure $port [expr {$direction eq "input" ? "setup_rising" : "rising_edge"}] 1 {} {}] ne ""} {
                    fail "$name: $port has no path in the block, but arcs in the model"
                }
                continue
            }
            lassign $entry - clock block credit condition pin

            # The model's delays take the constraints' derate, as a timer
            # applies it to them, while its checks already hold it.
            if {$direction eq "input"} {
                set point [dict create related_pin_transition $slew constrained_pin_transition $condition]
                set modelled [model_figure $port setup_rising 1 $point {rise_constraint fall_constraint}]
            } else {
                set point [dict create input_net_transition $slew total_output_net_capacitance $condition]
                set modelled [model_figure $port rising_edge 1 $point {cell_rise cell_fall}]
                if {$modelled ne ""} { set modelled [expr {$modelled * $late_derate}] }
            }
            if {$modelled eq ""} { fail "$name: $port has no arc in the model"; continue }

            # Figures against a forwarded clock count from its arrival at
            # the port, late for launch and early for capture.
            if {$reference ne "clk"} {
                lassign [forwarded $figures $reference [expr {$direction eq "input"}]] model_clock block_clock
                if {$direction eq "input"} {
                    set modelled [expr {$modelled + $model_clock}]
                    set block    [expr {$block + $block_clock}]
                } else {
                    set modelled [expr {$modelled - $model_clock}]
                    set block    [expr {$block - $block_clock}]
                }
            }
            set gap [expr {$modelled - $block}]
            lappend details [format "%-10s %-6s %-24s %9.2f %9.2f %7.2f %7.2f  %s" \
                $name $direction $port $modelled $block $gap $credit $pin]
            if {![llength $worst] || $block > [lindex $worst 2]} {
                set worst [list $port $modelled $block $gap $credit]
            }
            if {![llength $low]  || $gap < [lindex $low 1]}  { set low  [list $port $gap] }
            if {![llength $high] || $gap > [lindex $high 1]} { set high [list $port $gap] }
            if {$gap < -$tolerance} {
                fail [format "%s: the model promises %.2f ps more than the block at %s" $name [expr {-$gap}] $port]
            }
            if {$gap > $tolerance} { incr pessimistic }
        }
        if {![llength $worst]} continue
        lappend rows [list $name $direction $reference {*}$worst [lindex $low 1] [lindex $high 1]]
    }
}

# ============================================================================
# Report
# ============================================================================

set corners [lsort -unique [lmap {mode figures} $by_mode {
    expr {[dict exists $figures corner] ? [string toupper [dict get $figures corner]] : "unknown"}
}]]
puts "Setup of inputs and clock-to-output of outputs at [join $corners], in ps, counted"
puts "from the reference clock at its port, without uncertainty."
puts ""
puts [format "%-10s %-6s %-12s %-20s %9s %9s %7s %7s %9s %9s" \
    interface kind reference "worst port" model block gap credit "gap from" "gap to"]
foreach row $rows {
    puts [format "%-10s %-6s %-12s %-20s %9.2f %9.2f %7.2f %7.2f %9.2f %9.2f" {*}$row]
}
puts ""
puts "Every port:"
foreach line $details { puts $line }
if {![llength $rows]} { fail "no port compared" }
if {$failures} {
    puts "compare_models: FAIL, $failures faults"
    exit 1
}
puts "compare_models: PASS, [llength $details] ports, no model figure below the block's by more than $tolerance ps, $pessimistic above it by more"

#!/usr/bin/env tclsh
# ============================================================================
# check_clocks.tcl   Insertion delay, skew and clock-path slew limits
# ============================================================================

# tclsh scripts/check_clocks.tcl FOLDER CORNERS MODES INSERTION SKEW
#   FOLDER holds clock_CORNER_MODE.rpt from scripts/clock_report.tcl,
#   INSERTION is a list of clock and limit in ps, SKEW the limit in ps.
if {[llength $argv] != 5} {
    puts stderr "usage: tclsh scripts/check_clocks.tcl FOLDER CORNERS MODES INSERTION SKEW"
    exit 2
}
lassign $argv folder corners modes insertion skew_limit

set failures 0
proc fail {text} {
    puts "check_clocks: FAIL $text"
    incr ::failures
}

# ============================================================================
# Reading a report
# ============================================================================

# Returns a dict with corner, mode, slew_limit, sinks {clock {late ...}},
# slews {pin slew} and others, or an empty dict after a failure.
proc read_report {path corner mode} {
    if {![file readable $path]} {
        fail "$corner $mode: no report $path"
        return {}
    }
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel

    set report [dict create slews {} others {}]
    set sinks {}
    set sink_count  0
    set tree_count  0
    set other_count 0
    set ended 0
    foreach line $lines {
        if {[string match #* $line] || $line eq ""} continue
        set words [split $line]
        switch -- [lindex $words 0] {
            corner - mode - slew_limit {
                if {[llength $words] != 2} { fail "$path: unparsed line: $line"; return {} }
                dict set report [lindex $words 0] [lindex $words 1]
            }
            sink {
                if {[llength $words] != 6} { fail "$path: unparsed line: $line"; return {} }
                lassign $words - clock kind late early pin
                incr sink_count
                if {![string is double -strict $late]} {
                    fail "$corner $mode: $pin has no clock arrival"
                    continue
                }
                dict lappend sinks $clock [list $late $pin]
            }
            tree {
                if {[llength $words] != 3} { fail "$path: unparsed line: $line"; return {} }
                lassign $words - slew pin
                incr tree_count
                dict lappend report slews [list $slew $pin]
            }
            other {
                dict lappend report others [lindex $words 1]
                incr other_count
            }
            end {
                set counts [list $sink_count $tree_count $other_count]
                if {[lrange $words 1 end] ne $counts} {
                    fail "$path: the end line counts [lrange $words 1 end] lines, but $counts were read"
                    return {}
                }
                set ended 1
            }
            default {
                fail "$path: unparsed line: $line"
                return {}
            }
        }
    }
    dict set report sinks $sinks
    if {!$ended} {
        fail "$path: the report has no end line, so it is cut short"
        return {}
    }
    foreach key {corner mode slew_limit} {
        if {![dict exists $report $key]} {
            fail "$path: no $key line"
            return {}
        }
    }
    if {[dict get $report corner] ne $corner || [dict get $report mode] ne $mode} {
        fail "$path: holds [dict get $report corner] [dict get $report mode], not $corner $mode"
        return {}
    }
    return $report
}

# ============================================================================
# Limits
# ============================================================================

puts [format "%-6s %-6s %-8s %6s %9s %9s %8s %9s" corner mode clock sinks min_ps max_ps skew_ps slew_ps]
foreach corner $corners {
    foreach mode $modes {
        set report [read_report [file join $folder clock_${corner}_${mode}.rpt] $corner $mode]
        if {![dict size $report]} continue

        foreach name [dict get $report others] {
            fail "$corner $mode: the clock reaches $name, which is neither a tree cell nor a sink"
        }

        # Worst clock-tree slew, judged only where the constraints set a limit
        set worst_slew 0.0
        set slew_limit [dict get $report slew_limit]
        set slew_faults {}
        foreach entry [dict get $report slews] {
            lassign $entry slew pin
            if {![string is double -strict $slew]} {
                lappend slew_faults "$corner $mode: no slew at $pin"
                continue
            }
            set worst_slew [expr {max($worst_slew, $slew)}]
            if {$slew_limit ne "none" && $slew > $slew_limit} {
                lappend slew_faults "$corner $mode: slew $slew ps at $pin is over the clock-path limit of $slew_limit ps"
            }
        }

        foreach {clock limit} $insertion {
            if {![dict exists $report sinks $clock]} {
                fail "$corner $mode: $clock reaches no register or macro"
                continue
            }
            set lates [lsort -real -index 0 [dict get $report sinks $clock]]
            lassign [lindex $lates 0]   low  low_pin
            lassign [lindex $lates end] high high_pin
            set skew [expr {$high - $low}]
            puts [format "%-6s %-6s %-8s %6d %9.1f %9.1f %8.1f %9.1f" $corner $mode $clock \
                [llength $lates] $low $high $skew $worst_slew]
            if {$high > $limit} {
                set count 0
                foreach entry $lates { if {[lindex $entry 0] > $limit} { incr count } }
                fail "$corner $mode: $clock insertion delay $high ps at $high_pin is over $limit ps ($count sinks over)"
            }
            if {$skew > $skew_limit} {
                fail "$corner $mode: $clock skew $skew ps between $low_pin and $high_pin is over $skew_limit ps"
            }
        }
        foreach text $slew_faults { fail $text }
        if {$slew_limit eq "none"} {
            puts "check_clocks: $corner $mode: the constraints set no clock-path slew limit, so slew is reported and not judged"
        }
    }
}

if {$failures} {
    puts "check_clocks: FAIL, $failures faults"
    exit 1
}
puts "check_clocks: PASS"

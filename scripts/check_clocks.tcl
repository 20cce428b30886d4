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

# Returns a dict with corner, mode, limits {clock {limit timed_by}}, sinks
# {clock {late pin ...}}, slews {clock {slew pin ...}} and others, or an
# empty dict after a failure.
proc read_report {path corner mode} {
    if {![file readable $path]} {
        fail "$corner $mode: no report $path"
        return {}
    }
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel

    set report [dict create limits {} slews {} others {}]
    set sinks {}
    set sink_count  0
    set tree_count  0
    set other_count 0
    set limit_count 0
    set ended 0
    foreach line $lines {
        if {[string match #* $line] || $line eq ""} continue
        set words [split $line]
        switch -- [lindex $words 0] {
            corner - mode {
                if {[llength $words] != 2} { fail "$path: unparsed line: $line"; return {} }
                dict set report [lindex $words 0] [lindex $words 1]
            }
            limit {
                if {[llength $words] != 4} { fail "$path: unparsed line: $line"; return {} }
                lassign $words - clock limit timed_by
                if {$limit ne "none" && ![string is double -strict $limit]} {
                    fail "$path: unparsed line: $line"
                    return {}
                }
                dict set report limits $clock [list $limit $timed_by]
                incr limit_count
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
                if {[llength $words] != 4} { fail "$path: unparsed line: $line"; return {} }
                lassign $words - clock slew pin
                incr tree_count
                dict update report slews slews { dict lappend slews $clock [list $slew $pin] }
            }
            other {
                if {[llength $words] != 2} { fail "$path: unparsed line: $line"; return {} }
                dict lappend report others [lindex $words 1]
                incr other_count
            }
            end {
                set counts [list $sink_count $tree_count $other_count $limit_count]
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
    foreach key {corner mode} {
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

set columns "%-6s %-6s %-8s %6s %9s %9s %8s %8s %8s  %s"
puts [format $columns corner mode clock sinks min_ps max_ps skew_ps limit_ps slew_ps slew_pin]
foreach corner $corners {
    foreach mode $modes {
        set report [read_report [file join $folder clock_${corner}_${mode}.rpt] $corner $mode]
        if {![dict size $report]} continue

        foreach name [dict get $report others] {
            fail "$corner $mode: the clock reaches $name, which is neither a tree cell nor a sink"
        }

        # Clocks of the insertion limits and of the tree, in that order
        set clocks [dict keys $insertion]
        foreach clock [dict keys [dict get $report slews]] {
            if {$clock ni $clocks} { lappend clocks $clock }
        }

        foreach clock $clocks {
            # Clock-path slew at every tree pin
            set limit none
            set timed_by $clock
            if {[dict exists $report limits $clock]} {
                lassign [dict get $report limits $clock] limit timed_by
            }
            if {$limit eq "none"} {
                set source [expr {$timed_by eq $clock ? "" : " (timed by $timed_by)"}]
                fail "$corner $mode: the constraints set no clock-path slew limit on $clock$source"
            }
            set worst_slew none
            set worst_pin  -
            set over   {}
            set unread {}
            set pins {}
            if {[dict exists $report slews $clock]} { set pins [dict get $report slews $clock] }
            foreach entry $pins {
                lassign $entry slew pin
                if {![string is double -strict $slew]} {
                    lappend unread $pin
                    continue
                }
                if {$worst_slew eq "none" || $slew > $worst_slew} {
                    set worst_slew $slew
                    set worst_pin  $pin
                }
                if {$limit ne "none" && $slew > $limit} { lappend over [list $slew $pin] }
            }
            if {![llength $pins]} { fail "$corner $mode: $clock has no tree pin in the report" }

            # Insertion delay and skew
            set row [list $corner $mode $clock]
            if {[dict exists $insertion $clock] && ![dict exists $report sinks $clock]} {
                fail "$corner $mode: $clock reaches no register or macro"
            }
            if {[dict exists $report sinks $clock]} {
                set lates [lsort -real -index 0 [dict get $report sinks $clock]]
                lassign [lindex $lates 0]   low  low_pin
                lassign [lindex $lates end] high high_pin
                set skew [expr {$high - $low}]
                lappend row [llength $lates] [format %.1f $low] [format %.1f $high] [format %.1f $skew]
                if {[dict exists $insertion $clock]} {
                    set insertion_limit [dict get $insertion $clock]
                    if {$high > $insertion_limit} {
                        set count 0
                        foreach entry $lates { if {[lindex $entry 0] > $insertion_limit} { incr count } }
                        fail "$corner $mode: $clock insertion delay $high ps at $high_pin is over $insertion_limit ps ($count sinks over)"
                    }
                    if {$skew > $skew_limit} {
                        fail "$corner $mode: $clock skew $skew ps between $low_pin and $high_pin is over $skew_limit ps"
                    }
                }
            } else {
                lappend row 0 - - -
            }
            if {$worst_slew eq "none"} { set worst_slew - }
            puts [format $columns {*}$row $limit $worst_slew $worst_pin]

            foreach entry [lsort -real -decreasing -index 0 $over] {
                lassign $entry slew pin
                fail "$corner $mode: slew $slew ps at $pin is over the clock-path limit of $limit ps on $clock"
            }
            foreach pin $unread {
                fail "$corner $mode: no slew at $pin on $clock"
            }
        }
    }
}

if {$failures} {
    puts "check_clocks: FAIL, $failures faults"
    exit 1
}
puts "check_clocks: PASS"

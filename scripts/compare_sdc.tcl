#!/usr/bin/env tclsh
# ============================================================================
# compare_sdc.tcl   Hand-off SDC against the sign-off constraints
# ============================================================================

# tclsh scripts/compare_sdc.tcl FOLDER MODES CORNERS TOLERANCE
#   FOLDER holds, for each mode and corner, MODE_CORNER.ref and
#   MODE_CORNER.handoff with their .log and .readback.sdc from
#   scripts/handoff_timing.tcl. TOLERANCE is in ps.
if {[llength $argv] != 4} {
    puts stderr "usage: tclsh scripts/compare_sdc.tcl FOLDER MODES CORNERS TOLERANCE"
    exit 2
}
lassign $argv folder modes corners tolerance

set failures 0
proc fail {text} {
    puts "compare_sdc: FAIL $text"
    incr ::failures
}

proc read_lines {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    split [string map [list "\\\n" " "] $text] \n
}

# ============================================================================
# Readers
# ============================================================================

# The worst setup and hold slack of one session, or an empty dict
proc figures {path label} {
    if {![file readable $path]} {
        fail "$label: no figures in $path"
        return {}
    }
    set found {}
    foreach line [read_lines $path] {
        set words [split $line]
        switch -- [lindex $words 0] {
            setup - hold {
                if {[llength $words] != 2 || ![string is double -strict [lindex $words 1]]} {
                    fail "$path: unparsed line: $line"
                    return {}
                }
                dict set found [lindex $words 0] [lindex $words 1]
            }
            end { dict set found end 1 }
        }
    }
    foreach key {setup hold end} {
        if {![dict exists $found $key]} {
            fail "$label: $path has no $key line"
            return {}
        }
    }
    return $found
}

# Messages that the timer gave while it read the constraints
proc messages {path label} {
    if {![file readable $path]} {
        fail "$label: no log $path"
        return {}
    }
    set inside 0
    set done 0
    set found {}
    foreach line [read_lines $path] {
        if {[string match "handoff_timing: reading *" $line]} { set inside 1; continue }
        if {[string match "handoff_timing: read *" $line]} { set done 1; break }
        if {$inside && [regexp -nocase {^\s*\[?(warning|error)} $line]} { lappend found $line }
    }
    if {!$done} { fail "$label: the constraints were not read to the end ($path)" }
    return $found
}

# The timer's own read-back, one command a line, with the reference pin
# masked, because sign-off chooses it afresh at each corner
proc constraints {path label} {
    if {![file readable $path]} {
        fail "$label: no read-back $path"
        return {}
    }
    set commands {}
    foreach line [read_lines $path] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        regsub -- {-reference_pin \[get_pins \{[^\}]*\}\]} $line {-reference_pin REFERENCE} line
        lappend commands $line
    }
    lsort $commands
}

# Clock-path slew limits of a read-back by clock, and the clocks it creates
proc clock_limits {commands} {
    set limits {}
    foreach line $commands {
        if {[regexp {^set_max_transition -clock_path (\S+) \[get_clocks \{([^\}]*)\}\]$} $line -> value names]} {
            foreach name $names { dict set limits $name $value }
        }
    }
    return $limits
}

proc created_clocks {commands} {
    set names {}
    foreach line $commands {
        if {[regexp {^create(?:_generated)?_clock -name (\S+) } $line -> name]} { lappend names $name }
    }
    return $names
}

# ============================================================================
# Comparison
# ============================================================================

# Clocks whose clock path the hand-off SDC must limit, in every mode that
# creates them
set limited_clocks {clk clk_cfg}

set rows {}
foreach mode $modes {
    foreach corner $corners {
        set label "$mode $corner"
        set stem $folder/${mode}_$corner
        set signoff [figures $stem.ref $label]
        set handoff [figures $stem.handoff $label]
        set warnings [messages $stem.handoff.log $label]
        foreach line $warnings { fail "$label: while reading the hand-off SDC: $line" }

        set expected [constraints $stem.readback.sdc $label]
        set written  [constraints $stem.handoff.readback.sdc $label]
        set differ 0
        if {[llength $expected] && [llength $written]} {
            foreach line $expected { if {$line ni $written} { incr differ } }
            foreach line $written  { if {$line ni $expected} { incr differ } }
            if {$differ} {
                fail "$label: the constraints read back differ in $differ of [llength [lsort -unique [concat $expected $written]]] lines"
            }
        }

        # Clock-path slew limits
        if {[llength $expected] && [llength $written]} {
            set signoff_limits [clock_limits $expected]
            set handoff_limits [clock_limits $written]
            set created [created_clocks $expected]
            set clocks {}
            foreach clock [concat $limited_clocks [dict keys $signoff_limits]] {
                if {$clock in $created && $clock ni $clocks} { lappend clocks $clock }
            }
            foreach clock $clocks {
                if {![dict exists $signoff_limits $clock]} {
                    fail "$label: the constraints set no clock-path slew limit on $clock"
                } elseif {![dict exists $handoff_limits $clock]} {
                    fail "$label: the hand-off SDC sets no clock-path slew limit on $clock"
                } elseif {[dict get $handoff_limits $clock] != [dict get $signoff_limits $clock]} {
                    set values "[dict get $handoff_limits $clock] ps against [dict get $signoff_limits $clock] ps"
                    fail "$label: the hand-off SDC's clock-path slew limit on $clock is $values"
                }
            }
        }

        if {![dict size $signoff] || ![dict size $handoff]} continue
        set row [list $mode $corner]
        foreach side {setup hold} {
            set gap [expr {[dict get $handoff $side] - [dict get $signoff $side]}]
            if {abs($gap) > $tolerance} {
                fail [format "%s: worst %s %.3f ps against %.3f ps, %.3f ps apart" \
                    $label $side [dict get $handoff $side] [dict get $signoff $side] $gap]
            }
            lappend row [dict get $signoff $side] [dict get $handoff $side] [format %.3f $gap]
        }
        lappend row [llength $warnings] $differ
        lappend rows $row
    }
}

# ============================================================================
# Report
# ============================================================================

puts [format "%-6s %-6s %12s %12s %8s %12s %12s %8s %9s %8s" \
    mode corner setup_signoff setup_handoff gap hold_signoff hold_handoff gap warnings differ]
foreach row $rows {
    puts [format "%-6s %-6s %12s %12s %8s %12s %12s %8s %9s %8s" {*}$row]
}
set expected_rows [expr {[llength $modes] * [llength $corners]}]
if {[llength $rows] != $expected_rows} {
    fail "[llength $rows] of $expected_rows mode and corner pairs compared"
}
if {$failures} {
    puts "compare_sdc: FAIL, $failures faults"
    exit 1
}
puts "compare_sdc: PASS, $expected_rows pairs within $tolerance ps, no message, same constraints"

#!/usr/bin/env tclsh
# ============================================================================
# check_utilization.tcl   Scan netlist utilization against the core
# ============================================================================

# tclsh scripts/check_utilization.tcl REPORT TARGET_PCT TOLERANCE_PCT
if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scripts/check_utilization.tcl REPORT TARGET_PCT TOLERANCE_PCT"
    exit 2
}
lassign $argv path target tolerance

proc fail {text} {
    puts "check_utilization: FAIL $text"
    exit 1
}

if {![file readable $path]} { fail "no report $path" }
set channel [open $path]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set keys {cells cell_um2 macros macro_um2 core_um2 die_um2 utilization_pct}
set report {}
set ended 0
foreach line $lines {
    if {[string match #* $line] || $line eq ""} continue
    if {$line eq "end"} {
        set ended 1
        continue
    }
    if {[llength $line] != 2 || [lindex $line 0] ni $keys || ![string is double -strict [lindex $line 1]]} {
        fail "$path: unparsed line: $line"
    }
    dict set report {*}$line
}
if {!$ended} { fail "$path has no end line, so it is cut short" }
foreach key $keys {
    if {![dict exists $report $key]} { fail "$path has no $key line" }
}

# The stated figure must follow from the areas beside it.
set cell_um2  [dict get $report cell_um2]
set macro_um2 [dict get $report macro_um2]
set core_um2  [dict get $report core_um2]
set measured  [expr {100.0 * ($cell_um2 + $macro_um2) / $core_um2}]
if {abs($measured - [dict get $report utilization_pct]) > 0.01} {
    fail "$path states [dict get $report utilization_pct]% where its areas give [format %.3f $measured]%"
}
if {[dict get $report cells] == 0 || $cell_um2 <= 0} { fail "$path counts no cell" }

puts [format "cells %.0f um2 %.1f, macros %.0f um2 %.1f, core um2 %.1f, utilization %.2f%%" \
    [dict get $report cells] $cell_um2 [dict get $report macros] $macro_um2 $core_um2 $measured]
if {abs($measured - $target) > $tolerance} {
    fail [format "utilization %.2f%% is more than %.2f points from %.2f%%" $measured $tolerance $target]
}
puts "check_utilization: PASS"

#!/usr/bin/env tclsh
# ============================================================================
# check_utilization.tcl   Scan netlist utilization against the core
# ============================================================================

# tclsh scripts/check_utilization.tcl REPORT TARGET_PCT TOLERANCE_PCT FREEZE_CELL_UM2 DRIFT_PCT
#
# The outline was derived at the RTL freeze, so the freeze netlist's cell
# area must fill the core to the target within the tolerance. A later
# netlist keeps that outline while it stays within DRIFT_PCT of the target.
if {[llength $argv] != 5} {
    puts stderr "usage: tclsh scripts/check_utilization.tcl REPORT TARGET_PCT TOLERANCE_PCT FREEZE_CELL_UM2 DRIFT_PCT"
    exit 2
}
lassign $argv path target tolerance freeze_um2 drift
foreach value [list $target $tolerance $freeze_um2 $drift] {
    if {![string is double -strict $value]} {
        puts stderr "check_utilization: $value is no number"
        exit 2
    }
}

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

set frozen [expr {100.0 * ($freeze_um2 + $macro_um2) / $core_um2}]
puts [format "freeze netlist %.1f um2 of cells, utilization %.2f%%" $freeze_um2 $frozen]

set failures {}
if {abs($frozen - $target) > $tolerance} {
    lappend failures [format "outline: the freeze netlist fills the core to %.2f%%, more than %.2f points from %.2f%%" \
        $frozen $tolerance $target]
}
if {abs($measured - $target) > $drift} {
    lappend failures [format "utilization %.2f%% is more than %.2f points from %.2f%%, so the outline must be derived again" \
        $measured $drift $target]
}
foreach failure $failures {
    puts "check_utilization: FAIL $failure"
}
if {[llength $failures] > 0} { exit 1 }
puts "check_utilization: PASS"

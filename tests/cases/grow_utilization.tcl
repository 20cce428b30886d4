# ============================================================================
# grow_utilization.tcl   Utilization report with the cell area grown
# ============================================================================

# tclsh tests/cases/grow_utilization.tcl REPORT FACTOR
#
# The cell area is multiplied by FACTOR and the stated utilization follows
# it, so the report stays consistent and only the target is missed. The
# report is replaced by rename, so that a file linked from another build is
# never written through.
if {$argc != 2 || ![string is double -strict [lindex $argv 1]]} {
    puts stderr "usage: tclsh tests/cases/grow_utilization.tcl REPORT FACTOR"
    exit 2
}
lassign $argv path factor

set channel [open $path]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set report {}
foreach line $lines {
    if {[llength $line] == 2} { dict set report {*}$line }
}
foreach key {cell_um2 macro_um2 core_um2 utilization_pct} {
    if {![dict exists $report $key]} {
        puts stderr "grow_utilization: $path has no $key line"
        exit 1
    }
}

set cell_um2 [expr {$factor * [dict get $report cell_um2]}]
set utilization [expr {100.0 * ($cell_um2 + [dict get $report macro_um2]) / [dict get $report core_um2]}]

set grown {}
foreach line $lines {
    switch -- [lindex $line 0] {
        cell_um2        { set line [format "cell_um2 %.3f" $cell_um2] }
        utilization_pct { set line [format "utilization_pct %.3f" $utilization] }
    }
    lappend grown $line
}

set channel [open $path.grown w]
puts $channel [join $grown \n]
close $channel
file rename -force $path.grown $path
puts [format "grow_utilization: cell area times %s, utilization %.3f%%" $factor $utilization]

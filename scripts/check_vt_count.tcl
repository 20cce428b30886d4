#!/usr/bin/env tclsh
# ============================================================================
# check_vt_count.tcl   Vt count of a netlist, failing on any SLVT cell
# ============================================================================

# tclsh scripts/check_vt_count.tcl NETLIST MACRO...
if {[llength $argv] < 1} {
    puts stderr "usage: tclsh scripts/check_vt_count.tcl NETLIST MACRO..."
    exit 2
}
set macros [lrange $argv 1 end]
set path   [lindex $argv 0]
if {![file readable $path]} {
    puts "check_vt_count: FAIL no netlist $path"
    exit 1
}
set channel [open $path]
set text [read $channel]
close $channel

# ============================================================================
# Instances
# ============================================================================

# Modules of the netlist itself are hierarchy, not cells.
set modules [regexp -all -inline -line {^\s*module\s+(\S+?)\s*[(;]} $text]
set modules [lmap {match name} $modules { set name }]
if {![llength $modules]} {
    puts "check_vt_count: FAIL $path holds no module"
    exit 1
}

set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
set counts  [dict create LVT 0 RVT 0 SLVT 0 SRAM 0 macro 0]
set unknown {}
set barred  {}
foreach {match cell} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
    if {$cell in $keywords || $cell in $modules} continue
    if {$cell in $macros} {
        dict incr counts macro
    } elseif {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $cell -> tag]} {
        set vt [dict get {L LVT R RVT SL SLVT SRAM SRAM} $tag]
        dict incr counts $vt
        if {$vt in {SLVT SRAM}} { dict set barred $cell 1 }
    } else {
        dict set unknown $cell 1
    }
}

# ============================================================================
# Verdict
# ============================================================================

set cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT] + [dict get $counts SRAM]}]
puts [format "%-8s %8s %7s" Vt cells share]
foreach vt {LVT RVT SLVT SRAM} {
    set count [dict get $counts $vt]
    puts [format "%-8s %8d %6.1f%%" $vt $count [expr {$cells ? 100.0 * $count / $cells : 0.0}]]
}
puts [format "%-8s %8d" macros [dict get $counts macro]]

set failed 0
if {[dict size $barred]} {
    puts "check_vt_count: FAIL [dict get $counts SLVT] SLVT and [dict get $counts SRAM] SRAM-Vt instances, of [join [dict keys $barred] {, }]"
    set failed 1
}
if {[dict size $unknown]} {
    puts "check_vt_count: FAIL cells of no known Vt: [join [lrange [dict keys $unknown] 0 9] {, }]"
    set failed 1
}
if {[dict get $counts LVT] + [dict get $counts RVT] == 0} {
    puts "check_vt_count: FAIL no LVT or RVT instance found in $path"
    set failed 1
}
if {$failed} { exit 1 }
puts "check_vt_count: PASS $path, [dict get $counts LVT] LVT and [dict get $counts RVT] RVT instances, no SLVT"

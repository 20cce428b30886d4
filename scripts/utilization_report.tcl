# ============================================================================
# utilization_report.tcl   Cell and macro area of the scan netlist
# ============================================================================

# Run by the layout tool with DB and OUT in the environment, on the database
# of the scan swap, which holds the scan netlist before any buffer of the
# layout. Taps and fill are no part of the netlist.
read_db $::env(DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc area {box} {
    expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}
}

set cells    0
set cell_um2  0.0
set macros   0
set macro_um2 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set um2 [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_um2 [expr {$macro_um2 + $um2}]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    } else {
        incr cells
        set cell_um2 [expr {$cell_um2 + $um2}]
    }
}
set core_um2 [area [$block getCoreArea]]
set die_um2  [area [$block getDieArea]]
if {$core_um2 <= 0} { error "utilization_report: the database has no core" }

set channel [open $::env(OUT) w]
puts $channel [format "cells %d" $cells]
puts $channel [format "cell_um2 %.3f" $cell_um2]
puts $channel [format "macros %d" $macros]
puts $channel [format "macro_um2 %.3f" $macro_um2]
puts $channel [format "core_um2 %.3f" $core_um2]
puts $channel [format "die_um2 %.3f" $die_um2]
puts $channel [format "utilization_pct %.3f" [expr {100.0 * ($cell_um2 + $macro_um2) / $core_um2}]]
puts $channel "end"
close $channel

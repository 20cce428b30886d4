# ============================================================================
# power_sources.tcl   Supply feed points at the M9 strap ends
# ============================================================================

# Run by the layout tool with DB and OUT in the environment. The codec
# core's mesh continues across the block, so its supply enters where the
# M9 straps meet the die edge. OUT gets the sources for the [power] table
# of the sign-off configuration.
read_db $::env(DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M9]
if {$layer eq "NULL"} { error "power_sources: the technology has no M9" }

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

set lines {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "power_sources: no net $name" }

    # Each strap end on the die edge gives one point, half a strap width
    # inside the die so that it lies on the wire.
    set points {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer || [$box isVia]} continue
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            if {$y1 - $y0 >= $x1 - $x0} {
                set half [expr {($x1 - $x0) / 2}]
                set x [expr {($x0 + $x1) / 2}]
                if {$y0 <= [$die yMin]} { lappend points [list $x [expr {$y0 + $half}]] }
                if {$y1 >= [$die yMax]} { lappend points [list $x [expr {$y1 - $half}]] }
            } else {
                set half [expr {($y1 - $y0) / 2}]
                set y [expr {($y0 + $y1) / 2}]
                if {$x0 <= [$die xMin]} { lappend points [list [expr {$x0 + $half}] $y] }
                if {$x1 >= [$die xMax]} { lappend points [list [expr {$x1 - $half}] $y] }
            }
        }
    }
    if {![llength $points]} { error "power_sources: no M9 strap of $name reaches the die edge" }

    set points [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $points]]]
    set entries [lmap point $points {
        format {["M9", %s, %s]} [um [lindex $point 0]] [um [lindex $point 1]]
    }]
    lappend lines "sources.$name = \[[join $entries {, }]\]"
    puts "power_sources: $name, [llength $entries] feed points"
}

set channel [open $::env(OUT) w]
puts $channel "\[power\]"
puts $channel [join $lines \n]
close $channel

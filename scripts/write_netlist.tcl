# ============================================================================
# write_netlist.tcl   Logical netlist of a stage database
# ============================================================================

# Run by the layout tool with DB and OUT in the environment. Cells without
# a signal pin (taps, fill, decaps) have no function and are left out, so
# the netlist holds only cells that the libraries describe.
if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
    puts "write_netlist: FAIL DB is not set or not readable"
    exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]

set physical {}
set left_out 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
    }]
    if {[llength $signals]} continue
    incr left_out
    if {[$master getName] ni $physical} { lappend physical [$master getName] }
}

write_verilog -remove_cells $physical $::env(OUT)
puts "write_netlist: [expr {[llength [$block getInsts]] - $left_out}] instances written,\
      $left_out physical-only left out ([join [lsort $physical] {, }])"

# ============================================================================
# scan_wire.tcl   Wire of the scan chains on a routed stage database
# ============================================================================

# Run by the layout tool with DB (a routed stage database) in the
# environment. It follows each chain from its scan input port through
# buffers and inverters, and reports the flop-to-flop distance (centre to
# centre, Manhattan) and the routed wire of the nets that reach a scan
# input. A net that also feeds logic counts in full, so the routed figure
# is an upper bound on the wire that scan adds.
source flow/settings.tcl

if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
    puts "scan_wire: FAIL DB is not set or not readable"
    exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return -1 }
    $wire getLength
}

# The scan flop that a net reaches through buffers and inverters, and the
# nets on the way
proc next_flop {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "SI"} { return [list $inst [list $net]] }
    }
    if {$depth == 0} { return {} }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            set found [next_flop [$out getNet] [expr {$depth - 1}]]
            if {[llength $found]} { return [list [lindex $found 0] [concat [list $net] [lindex $found 1]]] }
        }
    }
    return {}
}

set hops     0
set distance 0
set routed   0
set unrouted 0
set nets     {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set port [$block findBTerm "$scan(in)\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "scan_wire: FAIL no net on $scan(in)\[$chain\]"
        exit 1
    }
    set net [$port getNet]
    set previous ""
    set length 0
    while {[llength [set found [next_flop $net 8]]]} {
        lassign $found flop path
        foreach one $path { dict set nets [$one getName] $one }
        if {$previous ne ""} {
            lassign [centre $previous] x0 y0
            lassign [centre $flop] x1 y1
            incr distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            incr hops
        }
        set previous $flop
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL" || $length > 100000} break
    }
    puts "scan_wire: chain $chain holds $length flops"
}
dict for {name net} $nets {
    set length [routed_length $net]
    if {$length < 0} { incr unrouted; continue }
    incr routed $length
}
if {$unrouted} {
    puts "scan_wire: FAIL $unrouted nets on the chains have no routed wire"
    exit 1
}
puts [format "scan_wire: %d hops, %.1f mm from flop to flop, %d nets reaching a scan input with %.1f mm of routed wire" \
    $hops [expr {double($distance) / $dbu / 1000}] [dict size $nets] [expr {double($routed) / $dbu / 1000}]]

# ============================================================================
# netlist.tcl   Reading and tracing a flat gate-level netlist
# ============================================================================

# Cell classes of the kit
set ::cell_class {
    {^SDF[HL]x}       scan
    {^(DFF|DHL|DLL)}  register
    {^(BUFx|HB[0-9])} buffer
    {^(INVx|CKINV)}   inverter
}

proc cell_class {cell} {
    foreach {pattern class} $::cell_class {
        if {[regexp $pattern $cell]} { return $class }
    }
    return logic
}

# A net is named as written, less the escape and its closing blank.
proc net_name {text} {
    string trim [string trimleft [string trim $text] "\\"]
}

# netlist_read FILE fills ::netlist with the statements of the file and, for
# every instance, its cell and pins. Loads are kept only where the scan path
# can pass: scan inputs, and the inputs of buffers and inverters.
proc netlist_read {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle

    array unset ::netlist
    array unset ::cell
    array unset ::pins
    array unset ::loads
    array unset ::driver
    set ::netlist(statements) [split $text ";"]
    set ::netlist(instances) {}
    set ::netlist(module) ""
    set index -1

    foreach statement $::netlist(statements) {
        incr index
        set body [string trim $statement]
        regsub {^endmodule\s*} $body "" body
        if {$body eq ""} continue

        if {[regexp {^module\s+(\S+)\s*\(} $body -> name]} {
            if {$::netlist(module) ne ""} { error "netlist: more than one module in $path" }
            set ::netlist(module) $name
            continue
        }
        if {[regexp {^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$} $body -> direction - high low name]} {
            set ::netlist(port,$name) [list $direction [expr {$high eq "" ? 0 : $high - $low + 1}]]
            continue
        }
        if {[regexp {^wire\s} $body]} continue

        # An assign joins two nets as a buffer would.
        if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $body -> target source]} {
            set inst "assign:$index"
            set ::cell($inst) assign
            set ::pins($inst) [dict create A [net_name $source] Y [net_name $target]]
            lappend ::loads([net_name $source]) [list $inst A]
            set ::driver([net_name $target]) [list $inst Y]
            lappend ::netlist(instances) $inst
            continue
        }

        if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $body -> cell inst connections]} {
            error "netlist: statement [expr {$index + 1}] is not understood: [string range $body 0 80]"
        }
        set inst [net_name $inst]
        set pins [dict create]
        foreach {- pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)} $connections] {
            dict set pins $pin [net_name $net]
        }
        set ::cell($inst) $cell
        set ::pins($inst) $pins
        set ::netlist(statement,$inst) $index
        lappend ::netlist(instances) $inst

        set class [cell_class $cell]
        foreach {pin net} $pins {
            if {$net eq ""} continue
            switch -- $class,$pin {
                scan,SI - buffer,A - inverter,A { lappend ::loads($net) [list $inst $pin] }
                scan,QN - register,QN - register,Q - buffer,Y - inverter,Y { set ::driver($net) [list $inst $pin] }
            }
        }
    }
    if {$::netlist(module) eq ""} { error "netlist: no module in $path" }
}

# The scan inputs and scan output ports that a net reaches through buffers
# and inverters, each with the number of inverters passed.
proc scan_reach {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inversions
        if {[regexp "^$::scan(out)\\\[(\\d+)\\\]\$" $net -> bit]} {
            lappend found [list port $bit $inversions]
        }
        if {![info exists ::loads($net)]} continue
        foreach load $::loads($net) {
            lassign $load inst pin
            switch -- [cell_class $::cell($inst)] {
                scan     { lappend found [list flop $inst $inversions] }
                buffer   { lappend pending [list [dict get $::pins($inst) Y] $inversions] }
                assign   { lappend pending [list [dict get $::pins($inst) Y] $inversions] }
                inverter { lappend pending [list [dict get $::pins($inst) Y] [expr {$inversions + 1}]] }
            }
        }
    }
    return $found
}

# trace_chain N follows chain N from its scan input to a scan output. It
# returns the flops in shift order, the port reached and the inverters
# passed outside the flops, or raises an error that says where it stopped.
proc trace_chain {chain} {
    set net "$::scan(in)\[$chain\]"
    set flops {}
    set inverters 0
    while 1 {
        set found [scan_reach $net]
        if {[llength $found] == 0} {
            error "chain $chain stops at net $net after [llength $flops] flops"
        }
        if {[llength $found] > 1} {
            error "chain $chain forks at net $net after [llength $flops] flops into [llength $found] scan inputs or outputs"
        }
        lassign [lindex $found 0] kind target inversions
        incr inverters $inversions
        if {$kind eq "port"} {
            return [list $flops $target $inverters]
        }
        if {[info exists ::on_chain($target)]} {
            error "chain $chain meets $target a second time after [llength $flops] flops"
        }
        set ::on_chain($target) $chain
        lappend flops $target
        set net [dict get $::pins($target) QN]
    }
}

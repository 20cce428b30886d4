# ============================================================================
# scan_chains.tcl   Scan chains traced through a netlist
# ============================================================================

# tclsh tests/scan/scan_chains.tcl NETLIST PLUSARG_FILE
if {$argc != 2} {
    puts stderr "usage: tclsh tests/scan/scan_chains.tcl NETLIST PLUSARG_FILE"
    exit 2
}
lassign $argv netlist_file plusarg_file

source flow/settings.tcl
source [file join [file dirname [info script]] netlist.tcl]

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "scan_chains: FAIL $message"
}

if {[catch {netlist_read $netlist_file} message]} {
    puts "scan_chains: FAIL $message"
    exit 1
}

# ============================================================================
# Ports
# ============================================================================

foreach port [list $scan(in) $scan(out)] {
    if {![info exists netlist(port,$port)]} {
        fail "the netlist has no port $port"
        continue
    }
    set width [lindex $netlist(port,$port) 1]
    if {$width != $scan(chains)} {
        fail "$port has $width bits, not $scan(chains)"
    }
}
if {[llength $failures]} { exit 1 }

# ============================================================================
# Chains
# ============================================================================

set plusargs [list +scan_chains=$scan(chains)]
puts [format "%-6s %7s %10s  %s" chain flops inverters "first and last flop"]
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    if {[catch {trace_chain $chain} result]} {
        fail $result
        continue
    }
    lassign $result flops port inverters
    if {$port != $chain} {
        fail "chain $chain runs from $scan(in)\[$chain\] to $scan(out)\[$port\]"
    }
    if {[llength $flops] == 0} {
        fail "chain $chain holds no flop"
        continue
    }
    set length [llength $flops]
    puts [format "%-6d %7d %10d  %s ... %s" $chain $length $inverters [lindex $flops 0] [lindex $flops end]]
    lappend plusargs +scan_length$chain=$length +scan_inverters$chain=$inverters
}

# ============================================================================
# Registers off the chains
# ============================================================================

# Every scan flop is on a chain, and every other register is one that the
# settings keep out of scan.
set scan_flops 0
set missing {}
set plain {}
foreach inst $netlist(instances) {
    switch -- [cell_class $cell($inst)] {
        scan {
            incr scan_flops
            if {![info exists on_chain($inst)]} { lappend missing $inst }
        }
        register {
            set excluded 0
            foreach pattern $scan(excluded) {
                if {[string match $pattern $inst]} { set excluded 1 }
            }
            if {!$excluded} { lappend plain $inst }
        }
    }
}
if {[llength $missing]} {
    fail "[llength $missing] of $scan_flops scan flops are on no chain, among them [lrange $missing 0 4]"
}
if {[llength $plain]} {
    fail "[llength $plain] registers are no scan flops, among them [lrange $plain 0 4]"
}
puts "scan_chains: $scan_flops scan flops, [array size on_chain] on the chains"

if {[llength $failures]} { exit 1 }

file mkdir [file dirname $plusarg_file]
set handle [open $plusarg_file w]
puts $handle [join $plusargs \n]
close $handle
puts "scan_chains: PASS $scan(chains) chains traced"

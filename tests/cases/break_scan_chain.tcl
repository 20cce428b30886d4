# ============================================================================
# break_scan_chain.tcl   Netlist copy with one scan chain broken
# ============================================================================

# tclsh tests/cases/break_scan_chain.tcl swap|enable NETLIST OUT
#
# Both faults are put into chain 3. swap exchanges the scan inputs of its
# 100th and 110th flops, which cuts ten flops out into a loop of their own.
# enable ties the scan enable of its 100th flop low, which leaves the chain
# whole in the netlist but lets that flop load its D input while shifting.
if {$argc != 3 || [lindex $argv 0] ni {swap enable}} {
    puts stderr "usage: tclsh tests/cases/break_scan_chain.tcl swap|enable NETLIST OUT"
    exit 2
}
lassign $argv fault netlist_file out_file

source flow/settings.tcl
source tests/scan/netlist.tcl
netlist_read $netlist_file

set chain 3
lassign [trace_chain $chain] flops
set first  [lindex $flops 99]
set second [lindex $flops 109]

proc set_pin {inst pin net} {
    set index $::netlist(statement,$inst)
    set statement [lindex $::netlist(statements) $index]
    if {[regsub "\\.$pin\\(\\s*\[^()\]*?\\s*\\)" $statement ".$pin\($net\)" statement] != 1} {
        error "break_scan_chain: $inst has no $pin connection"
    }
    lset ::netlist(statements) $index $statement
}

switch -- $fault {
    swap {
        set first_input  [dict get $pins($first) SI]
        set second_input [dict get $pins($second) SI]
        set_pin $first SI $second_input
        set_pin $second SI $first_input
        puts "break_scan_chain: chain $chain, SI of $first and $second exchanged"
    }
    enable {
        set_pin $first SE 1'b0
        puts "break_scan_chain: chain $chain, SE of $first tied low"
    }
}

set handle [open $out_file w]
puts -nonewline $handle [join $netlist(statements) ";"]
close $handle

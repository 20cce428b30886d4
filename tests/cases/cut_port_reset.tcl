# ============================================================================
# cut_port_reset.tcl   Netlist copy with one port register unreset
# ============================================================================

# tclsh tests/cases/cut_port_reset.tcl NETLIST PORT OUT
#
# The register that drives PORT loads its own state through a new inverter
# instead of its D input. It then keeps its power-up value through the reset,
# which the four-state reset check must report.
if {$argc != 3} {
    puts stderr "usage: tclsh tests/cases/cut_port_reset.tcl NETLIST PORT OUT"
    exit 2
}
lassign $argv netlist_file port out_file

source flow/settings.tcl
source tests/scan/netlist.tcl
netlist_read $netlist_file

# Back from the port through its buffers to the register
set net $port
while 1 {
    if {![info exists driver($net)]} {
        puts stderr "cut_port_reset: no buffer or register drives $net"
        exit 1
    }
    set inst [lindex $driver($net) 0]
    set class [cell_class $cell($inst)]
    if {$class in {scan register}} break
    set net [dict get $pins($inst) A]
}

set index $netlist(statement,$inst)
set statement [lindex $netlist(statements) $index]
set state [dict get $pins($inst) QN]
set held cut_reset_hold
if {[regsub {\.D\(\s*[^()]*?\s*\)} $statement ".D($held)" statement] != 1} {
    puts stderr "cut_port_reset: $inst has no D connection"
    exit 1
}
set statement "\n wire $held;\n INVx1_ASAP7_75t_R cut_reset_inverter (.A($state),\n    .Y($held));\n$statement"
lset netlist(statements) $index $statement

set handle [open $out_file w]
puts -nonewline $handle [join $netlist(statements) ";"]
close $handle
puts "cut_port_reset: $inst ($cell($inst)) drives $port and now holds its state"

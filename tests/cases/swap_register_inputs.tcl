# ============================================================================
# swap_register_inputs.tcl   Two scan flops with their D inputs swapped
# ============================================================================

# Run by the layout tool with DB and OUT in the environment. The first two
# flops by name under u_coef_out.egress whose D nets differ trade those nets,
# and the database is written to OUT. Nothing else changes.
read_db $::env(DB)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![string match {u_coef_out.egress*} [$inst getName]]} continue
    lappend flops [list [$inst getName] $inst]
}
set flops [lsort -dictionary -index 0 $flops]

set pair {}
foreach entry $flops {
    set inst [lindex $entry 1]
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} continue
    if {[llength $pair] && [lindex $pair 0 1] eq $net} continue
    lappend pair [list $inst $net]
    if {[llength $pair] == 2} break
}
if {[llength $pair] != 2} {
    puts "swap_register_inputs: FAIL fewer than two flops under u_coef_out.egress with distinct D nets"
    exit 1
}

lassign $pair first second
lassign $first  first_inst  first_net
lassign $second second_inst second_net
[$first_inst findITerm D] disconnect
[$second_inst findITerm D] disconnect
[$first_inst findITerm D] connect $second_net
[$second_inst findITerm D] connect $first_net

write_db $::env(OUT)
puts "swap_register_inputs: D of [$first_inst getName] and [$second_inst getName] swapped"

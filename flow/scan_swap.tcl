# ============================================================================
# scan_swap.tcl   Plain registers replaced by scan flops
# ============================================================================

source flow/stage.tcl
open_stage 2_4_pdn

set block  [ord::get_db_block]
set enable [[$block findBTerm $scan(enable)] getNet]
if {$enable eq "NULL"} { error "scan_swap: port $scan(enable) has no net" }

# odb swaps only masters with the same pins, so each twin is a new instance
# that takes over the nets and then the name of the register.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin $inst]
    if {$twin eq ""} continue

    set name [$inst getName]
    set twin_inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name.scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$twin_inst findITerm $pin] connect $net }
    }
    [$twin_inst findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $twin_inst rename $name
    incr swapped
}

# Clock gates that synthesis inferred have their test enable tied low. They
# take the scan enable, as the unit gates do, or their registers would not
# shift.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    set net [$test getNet]
    if {$net eq "NULL"} continue
    set tie ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            set tie [$iterm getInst]
        }
    }
    if {$tie eq ""} continue
    $test disconnect
    $test connect $enable
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
    incr opened
}
puts "scan_swap: $opened clock gates take $scan(enable)"

set plain {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { lappend plain [$inst getName] }
}
puts "scan_swap: $swapped registers swapped, [llength $plain] plain registers left: [lsort $plain]"

connect_supplies

save_stage 2_5_scan_swap
write_def $layout_dir/floorplan.def

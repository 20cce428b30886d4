# ============================================================================
# scan_stitch.tcl   Scan chains stitched by placement
# ============================================================================

source flow/stage.tcl
source flow/checks.tcl
open_stage 3_1_global_place

set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName].$pin]
        $iterm connect $net
    }
    return $net
}

# ============================================================================
# Chains
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[centre $inst]]
    }
}
set total [llength $flops]
if {$total < $scan(chains)} { error "scan_stitch: only $total scan flops" }

# Columns of equal count from west to east. Each chain runs south through
# the west half of its column and back north through the east half, so it
# starts and ends at the north edge.
set flops  [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set first [expr {$chain * $total / $scan(chains)}]
    set last  [expr {($chain + 1) * $total / $scan(chains) - 1}]
    set column [lrange $flops $first $last]
    set half   [expr {[llength $column] / 2}]
    set down   [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set up     [lsort -integer -increasing -index 2 [lrange $column $half end]]
    lappend chains [lmap entry [concat $down $up] { lindex $entry 0 }]
}

# The pins stage set the scan ports in chain order from west to east, so
# column n is chain n.
set inputs  {}
set outputs {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    lappend inputs  "$scan(in)\[$chain\]"
    lappend outputs "$scan(out)\[$chain\]"
}

# ============================================================================
# Stitching
# ============================================================================

# SDFH has only QN, so every stage inverts the data shifted through it.
foreach chain $chains input $inputs output $outputs {
    set previous [port_net $input]
    foreach flop $chain {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} { error "scan_stitch: [$flop getName]/SI is already connected" }
        $si connect $previous
        set previous [output_net $flop QN]
    }

    # The scan output is driven by a port buffer on a constant, which now
    # takes the last flop of the chain.
    set port_net [port_net $output]
    set drivers {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {[llength $drivers] != 1} { error "scan_stitch: $output has [llength $drivers] drivers" }
    set driver [[lindex $drivers 0] getInst]
    set inputs_of_driver {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs_of_driver $iterm }
    }
    if {[llength $inputs_of_driver] != 1} {
        error "scan_stitch: $output is driven by [[$driver getMaster] getName], not by a buffer"
    }
    set constant [[lindex $inputs_of_driver 0] getNet]
    [lindex $inputs_of_driver 0] disconnect
    [lindex $inputs_of_driver 0] connect $previous

    # A tie cell left without loads goes.
    if {$constant ne "NULL" && [llength [$constant getITerms]] == 1} {
        set tie [[lindex [$constant getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $constant
    }
}

set lengths [lmap chain $chains { llength $chain }]
puts "scan_stitch: $total flops in [llength $chains] chains of [join $lengths {, }]"

check_constrained 3_2_scan_stitch

save_stage 3_2_scan_stitch

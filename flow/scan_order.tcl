# ============================================================================
# scan_order.tcl   Scan chains ordered by the clock tree
# ============================================================================

# The chains were stitched by position before the tree, so many hops joined
# a flop on an early leaf to one on a late leaf, which hold repair then
# padded. Behind the tree each flop's leaf net and clock arrival are known.
# Each chain keeps its column, its ports and its length; within the column
# it takes the flops of one leaf together, and the leaves in falling order
# of their arrival, so that a hop between leaves runs from a later to an
# earlier clock and gains hold margin. Leaves within scan_order(band) ps of
# the latest one left form a band, which the chain sweeps along the column,
# north to south and back by turns, so that the wire stays short.

source flow/stage.tcl
source flow/checks.tcl
source flow/corners.tcl

open_clocked_stage 4_1_cts

# Width of a band of leaves, ps of clock arrival. A pin's arrival_max_rise
# is its latest over the scenes, the slow corner's under the late derate,
# where the leaves lie furthest apart.
set scan_order(band) 3.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc hop_length {from to} {
    lassign [centre $from] x0 y0
    lassign [centre $to]   x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# ============================================================================
# Flops, leaves and arrivals
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} { error "scan_order: [$inst getName] has no clock" }
    set arrival [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "scan_order: [$inst getName]/CLK has no clock arrival"
    }
    set flop($inst) [list {*}[centre $inst] [$leaf getName] $arrival]
    lappend flops [list $inst [lindex $flop($inst) 0]]
}
set total [llength $flops]
if {$total < $scan(chains)} { error "scan_order: only $total scan flops" }

# The flop whose scan input a net reaches, directly or through buffers
proc next_flop {net depth} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {[regexp {^(BUF|HB)} $cell]} { lappend buffers $inst }
    }
    if {$depth > 0} {
        foreach buffer $buffers {
            set found [next_flop [[$buffer findITerm Y] getNet] [expr {$depth - 1}]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

# The chains as stitched, by their ports
proc chain_from {port} {
    set net [[$::block findBTerm $port] getNet]
    set chain {}
    while {[set next [next_flop $net 4]] ne ""} {
        lappend chain $next
        if {[llength $chain] > $::total} { error "scan_order: the chain from $port does not end" }
        set net [[$next findITerm QN] getNet]
    }
    return $chain
}

# Hops within a leaf, hops between leaves to an earlier and to a later
# clock, and the wire of the chains from flop to flop
proc chain_figures {chains} {
    set same 0
    set falling 0
    set rising 0
    set rise_sum 0.0
    set length 0
    foreach chain $chains {
        foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
            lassign $::flop($from) - - from_leaf from_arrival
            lassign $::flop($to)   - - to_leaf   to_arrival
            set length [expr {$length + [hop_length $from $to]}]
            if {$from_leaf eq $to_leaf} { incr same; continue }
            if {$to_arrival > $from_arrival} {
                incr rising
                set rise_sum [expr {$rise_sum + $to_arrival - $from_arrival}]
            } else {
                incr falling
            }
        }
    }
    format "%d hops within a leaf, %d to an earlier leaf, %d to a later leaf (%.1f ps on average), %.0f um from flop to flop" \
        $same $falling $rising [expr {$rising ? $rise_sum / $rising : 0.0}] [expr {double($length) / $::dbu}]
}

set stitched {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    lappend stitched [chain_from "$scan(in)\[$chain\]"]
}
if {[llength [concat {*}$stitched]] != $total} {
    error "scan_order: the stitched chains hold [llength [concat {*}$stitched]] of $total scan flops"
}
puts "scan_order: as stitched, [chain_figures $stitched]"

# ============================================================================
# Order
# ============================================================================

# Columns of equal count from west to east, as the stitch made them
set flops [lsort -integer -index 1 $flops]
set chains {}
set runs   0
set swept  0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set first [expr {$chain * $total / $scan(chains)}]
    set last  [expr {($chain + 1) * $total / $scan(chains) - 1}]

    # Leaves of the column, each with its flops and their mean arrival
    set leaves {}
    foreach entry [lrange $flops $first $last] {
        set inst [lindex $entry 0]
        dict lappend leaves [lindex $flop($inst) 2] $inst
    }
    set groups {}
    dict for {leaf members} $leaves {
        set sum_arrival 0.0
        set sum_y 0
        foreach inst $members {
            set sum_arrival [expr {$sum_arrival + [lindex $flop($inst) 3]}]
            incr sum_y [lindex $flop($inst) 1]
        }
        set count [llength $members]
        lappend groups [list $leaf [expr {$sum_arrival / $count}] [expr {$sum_y / $count}] $members]
    }
    set groups [lsort -real -decreasing -index 1 $groups]
    incr runs [llength $groups]

    # Bands of leaves from the latest down, each swept along the column by
    # turns, the first from north to south and the last from south to north
    set bands {}
    while {[llength $groups]} {
        set top [lindex $groups 0 1]
        set band {}
        while {[llength $groups] && [lindex $groups 0 1] >= $top - $scan_order(band)} {
            lappend band [lindex $groups 0]
            set groups [lrange $groups 1 end]
        }
        lappend bands $band
    }
    set order {}
    set count [llength $bands]
    incr swept $count
    for {set index 0} {$index < $count} {incr index} {
        set south [expr {$index % 2 == 0 && $index < $count - 1}]
        set way   [expr {$south ? "-decreasing" : "-increasing"}]
        foreach group [lsort -integer $way -index 2 [lindex $bands $index]] {
            set members [lmap inst [lindex $group 3] { list $inst [lindex $flop($inst) 1] }]
            foreach entry [lsort -integer $way -index 1 $members] { lappend order [lindex $entry 0] }
        }
    }
    lappend chains $order
}
set arrivals [lmap {inst entry} [array get flop] { lindex $entry 3 }]
puts [format "scan_order: %d leaves, %d runs of a leaf in a column, %d bands of %.1f ps, arrivals %.1f to %.1f ps" \
    [llength [lsort -unique [lmap {inst entry} [array get flop] { lindex $entry 2 }]]] $runs $swept $scan_order(band) \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
puts "scan_order: ordered, [chain_figures $chains]"

# ============================================================================
# Stitching
# ============================================================================

# The first scan input hangs on the scan input port or on its port buffer,
# and the scan output's port buffer takes the last flop.
proc first_net {port} {
    set net [[$::block findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

proc last_input {port} {
    set driver [[[$::block findBTerm $port] getNet] getFirstOutput]
    if {$driver eq "NULL"} { error "scan_order: nothing drives $port" }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { error "scan_order: $port is driven by [[[$driver getInst] getMaster] getName], not by a buffer" }
    return $input
}

set inputs  {}
set outputs {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    lappend inputs  [first_net "$scan(in)\[$chain\]"]
    lappend outputs [last_input "$scan(out)\[$chain\]"]
}

foreach {inst -} [array get flop] { [$inst findITerm SI] disconnect }
foreach output $outputs { $output disconnect }

foreach chain $chains previous $inputs output $outputs {
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $output connect $previous
}

# Buffers that drove only scan inputs of the old order now drive nothing.
set removed 0
while {1} {
    set idle {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} { lappend idle $inst }
    }
    if {![llength $idle]} break
    foreach inst $idle {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
}

set restitched {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    lappend restitched [chain_from "$scan(in)\[$chain\]"]
}
foreach chain $chains again $restitched {
    if {$chain ne $again} { error "scan_order: a chain reads back in another order" }
}
set lengths [lmap chain $chains { llength $chain }]
puts "scan_order: $total flops in [llength $chains] chains of [join $lengths {, }],\
      $removed buffers of the old order removed"

check_constrained 4_2_scan_order
save_stage 4_2_scan_order
write_def $layout_dir/ordered.def

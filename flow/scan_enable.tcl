# ============================================================================
# scan_enable.tcl   Buffer tree of the scan enable
# ============================================================================

# scan_en reaches every scan flop and every clock gate's test enable. Left
# to design repair, it became hundreds of small buffers strung in up to 17
# levels. Here it gets a tree of strong buffers, built by placement: the
# loads are split in halves across the longer side of their box until a
# group has at most scan_enable(leaf) of them, one buffer stands at the
# centre of each group, and the buffers are grouped the same way level by
# level, scan_enable(fanout) to a buffer, until one root buffer, fed by the
# north-edge port, drives the top level. The tree is dont_touch: func holds
# scan_en at 0 by case analysis, and shift has a 10 ns clock, so no repair
# has reason to add to it.

source flow/stage.tcl
source flow/checks.tcl
open_stage 3_2_scan_stitch

# Loads to a leaf buffer, and buffers to a buffer above
set scan_enable(cell)   BUFx12f_ASAP7_75t_R
set scan_enable(leaf)   64
set scan_enable(fanout) 12

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $scan_enable(cell)]
if {$master eq "NULL"} { error "scan_enable: the kit has no $scan_enable(cell)" }

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups of at most LIMIT entries {x y object}: as few as that allows, of
# about equal size, split across the longer side of their box
proc split_groups {entries limit} {
    split_parts $entries [expr {([llength $entries] + $limit - 1) / $limit}]
}

proc split_parts {entries parts} {
    if {$parts <= 1} { return [list $entries] }
    set xs [lmap entry $entries { lindex $entry 0 }]
    set ys [lmap entry $entries { lindex $entry 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $entries]
    set first  [expr {$parts / 2}]
    set cut    [expr {round(double([llength $sorted]) * $first / $parts)}]
    concat [split_parts [lrange $sorted 0 [expr {$cut - 1}]] $first] \
           [split_parts [lrange $sorted $cut end] [expr {$parts - $first}]]
}

# One buffer for each group, at the mean of its entries, driving them
proc drive_groups {groups level} {
    set buffers {}
    set index 0
    foreach group $groups {
        set name   scan_en_tree_l${level}_$index
        set buffer [odb::dbInst_create $::block $::master $name]
        set net    [odb::dbNet_create $::block ${name}_net]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            lassign $entry x y iterm
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffers [list $x $y [$buffer findITerm A]]
        lappend ::tree_insts $buffer
        lappend ::tree_nets  $net
        incr index
    }
    return $buffers
}

# ============================================================================
# Loads
# ============================================================================

set port [$block findBTerm $scan(enable)]
if {$port eq "NULL"} { error "scan_enable: no port $scan(enable)" }
set port_net [$port getNet]
if {$port_net eq "NULL"} { error "scan_enable: $scan(enable) drives nothing" }

set loads {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} { error "scan_enable: [[$iterm getInst] getName] drives $scan(enable)" }
    lappend loads [list {*}[centre [[$iterm getInst] getBBox]] $iterm]
}
if {![llength $loads]} { error "scan_enable: $scan(enable) has no loads" }

# ============================================================================
# Tree
# ============================================================================

set tree_insts {}
set tree_nets  {}
set level   0
set entries [drive_groups [split_groups $loads $scan_enable(leaf)] $level]
set counts  [list [llength $entries]]
while {[llength $entries] > $scan_enable(fanout)} {
    incr level
    set entries [drive_groups [split_groups $entries $scan_enable(fanout)] $level]
    lappend counts [llength $entries]
}

# Root at the centre of the top level. The port's own wire reaches it, as
# it reaches the port buffer of any other input.
set root [odb::dbInst_create $block $master scan_en_tree_root]
[$root findITerm A] connect $port_net
set root_net [odb::dbNet_create $block scan_en_tree_root_net]
[$root findITerm Y] connect $root_net
set sum_x 0
set sum_y 0
foreach entry $entries {
    lassign $entry x y iterm
    $iterm connect $root_net
    incr sum_x $x
    incr sum_y $y
}
$root setLocation [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]
$root setPlacementStatus PLACED
lappend tree_insts $root
lappend tree_nets  $root_net $port_net
lappend counts 1

foreach net $tree_nets { $net setDoNotTouch 1 }
foreach inst $tree_insts { $inst setDoNotTouch 1 }

puts "scan_enable: [llength $loads] loads, [llength $tree_insts] buffers of $scan_enable(cell),\
      [join $counts { + }] from the leaves up"

check_constrained 3_3_scan_enable
save_stage 3_3_scan_enable

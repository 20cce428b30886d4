#!/usr/bin/env tclsh
# ============================================================================
# check_lef.tcl   Abstract view against the floorplan and supply plan
# ============================================================================

# tclsh scripts/check_lef.tcl LEF NETLIST CONFIGURATION
#   NETLIST gives the ports, CONFIGURATION the [power] sources of sign-off.
#   The outline, edges and layers are those of flow/settings.tcl.
if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scripts/check_lef.tcl LEF NETLIST CONFIGURATION"
    exit 2
}
lassign $argv lef_path netlist_path configuration_path

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0
proc fail {text} {
    puts "check_lef: FAIL $text"
    incr ::failures
}

proc read_text {path} {
    if {![file readable $path]} {
        puts "check_lef: FAIL cannot read $path"
        exit 1
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Coordinates are compared on a grid of 1 nm.
proc nm {value} { expr {round($value * 1000.0)} }
proc um {value} { format %.3f [expr {$value / 1000.0}] }

# ============================================================================
# Plan
# ============================================================================

set die_width  [nm [expr {$floorplan(core_width)  + 2 * $floorplan(core_margin)}]]
set die_height [nm [expr {$floorplan(core_height) + 2 * $floorplan(core_margin)}]]

# Each group of ports: edge, allowed layers and patterns. The scan ports
# come first, because the north group's patterns would match them too.
set plan [list \
    [list north [lindex $pins(north_layers) end] $pins(scan)] \
    [list west  $pins(side_layers)  $pins(west)] \
    [list east  $pins(side_layers)  $pins(east)] \
    [list north $pins(north_layers) $pins(north)]]

set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supplies {VDD POWER VSS GROUND}

# ============================================================================
# Ports of the netlist
# ============================================================================

set ports {}
foreach line [split [read_text $netlist_path] \n] {
    if {[regexp {^\s*(wire|assign|endmodule)\b} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction high low name]} continue
    set name [string trimleft $name \\]
    if {$high eq ""} {
        dict set ports $name $direction
        continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
    }
}
if {![dict size $ports]} { fail "no port declared in $netlist_path" }

# ============================================================================
# Abstract
# ============================================================================

# Pins as name {direction use shapes}, shapes as {layer x0 y0 x1 y1} in nm
set size {}
set lef_pins {}
set obstructions {}
set section ""
set name ""
set layer ""
foreach line [split [read_text $lef_path] \n] {
    set words [regexp -all -inline {\S+} [string map {";" " ;"} $line]]
    if {![llength $words] || [string match #* [lindex $words 0]]} continue
    switch -- [lindex $words 0] {
        SIZE {
            if {[llength $words] != 5 || [lindex $words 2] ne "BY"} { fail "unparsed line: $line"; continue }
            set size [list [nm [lindex $words 1]] [nm [lindex $words 3]]]
        }
        PIN {
            set section pin
            set name [lindex $words 1]
            set layer ""
            dict set lef_pins $name {direction "" use "" shapes {}}
        }
        OBS {
            set section obs
            set layer ""
        }
        DIRECTION - USE {
            if {$section eq "pin"} {
                dict set lef_pins $name [string tolower [lindex $words 0]] [lindex $words 1]
            }
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            set corners [lrange $words end-4 end-1]
            if {[lindex $words end] ne ";" || $layer eq "" || [llength [lsearch -all -not -regexp $corners {^-?[0-9.]+$}]]} {
                fail "unparsed line: $line"
                continue
            }
            set box [list $layer {*}[lmap value $corners { nm $value }]]
            if {$section eq "pin"} {
                dict with lef_pins $name { lappend shapes $box }
            } elseif {$section eq "obs"} {
                lappend obstructions $box
            }
        }
        END {
            if {$section eq "pin" && [lindex $words 1] eq $name} { set section "" }
            if {$section eq "obs" && [llength $words] == 1} { set section "" }
        }
    }
}

# ============================================================================
# Outline
# ============================================================================

if {![llength $size]} {
    fail "size: no SIZE line"
} elseif {$size ne [list $die_width $die_height]} {
    fail "size: [um [lindex $size 0]] x [um [lindex $size 1]] um, the die is [um $die_width] x [um $die_height] um"
}

# ============================================================================
# Signal pins
# ============================================================================

proc edges_of {box} {
    lassign $box layer x0 y0 x1 y1
    set edges {}
    if {$x0 <= 0}                { lappend edges west }
    if {$x1 >= $::die_width}     { lappend edges east }
    if {$y1 >= $::die_height}    { lappend edges north }
    if {$y0 <= 0}                { lappend edges south }
    return $edges
}

# Ports take the middle share of their edge, as the pin script spreads them.
set low  [expr {(1.0 - $pins(span)) / 2.0}]
set high [expr {(1.0 + $pins(span)) / 2.0}]

set checked 0
dict for {port direction} $ports {
    set rule {}
    foreach entry $plan {
        lassign $entry edge layers patterns
        foreach pattern $patterns {
            if {[string match $pattern $port]} { set rule [list $edge $layers]; break }
        }
        if {[llength $rule]} break
    }
    if {![llength $rule]} { fail "pin: $port has no edge in the plan"; continue }
    lassign $rule edge layers

    if {![dict exists $lef_pins $port]} { fail "pin: $port missing"; continue }
    set pin [dict get $lef_pins $port]
    incr checked
    if {[string tolower [dict get $pin direction]] ne $direction} {
        fail "pin: $port is [dict get $pin direction], the netlist has $direction"
    }
    if {![llength [dict get $pin shapes]]} { fail "pin: $port has no shape"; continue }
    foreach box [dict get $pin shapes] {
        lassign $box layer x0 y0 x1 y1
        if {$layer ni $layers} { fail "pin: $port on $layer, the plan has [join $layers { or }]" }
        set on [edges_of $box]
        if {$edge ni $on} {
            fail "pin: $port on the [expr {[llength $on] ? [join $on { and }] : {no}}] edge, the plan has $edge"
            continue
        }
        if {$edge in {west east}} {
            set middle [expr {($y0 + $y1) / 2.0 / $die_height}]
        } else {
            set middle [expr {($x0 + $x1) / 2.0 / $die_width}]
        }
        if {$middle < $low - 1e-6 || $middle > $high + 1e-6} {
            fail "pin: $port at [format %.1f [expr {100 * $middle}]]% of the $edge edge, outside its middle [format %.0f [expr {100 * $pins(span)}]]%"
        }
    }
}
dict for {name pin} $lef_pins {
    if {![dict exists $ports $name] && ![dict exists $supplies $name]} { fail "pin: $name is not a port of the netlist" }
}

# ============================================================================
# Obstructions
# ============================================================================

# The obstructions, with the layer's own pin shapes, must cover the die.
# A layer of many shapes is judged on a grid of their edges.
proc covered {boxes} {
    foreach box $boxes {
        lassign $box - x0 y0 x1 y1
        if {$x0 <= 0 && $y0 <= 0 && $x1 >= $::die_width && $y1 >= $::die_height} { return 1 }
    }
    if {[llength $boxes] > 400} { return -1 }
    set xs [list 0 $::die_width]
    set ys [list 0 $::die_height]
    foreach box $boxes {
        lassign $box - x0 y0 x1 y1
        lappend xs [expr {max(0, min($x0, $::die_width))}] [expr {max(0, min($x1, $::die_width))}]
        lappend ys [expr {max(0, min($y0, $::die_height))}] [expr {max(0, min($y1, $::die_height))}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            set inside 0
            foreach box $boxes {
                lassign $box - x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set inside 1; break }
            }
            if {!$inside} { return 0 }
        }
    }
    return 1
}

foreach layer $signal_layers {
    set boxes [lsearch -all -inline -index 0 $obstructions $layer]
    dict for {name pin} $lef_pins {
        lappend boxes {*}[lsearch -all -inline -index 0 [dict get $pin shapes] $layer]
    }
    switch -- [covered $boxes] {
        0  { fail "obstruction: $layer does not cover the block" }
        -1 { fail "obstruction: $layer has [llength $boxes] shapes, too many to judge" }
    }
}

# ============================================================================
# Supply pins
# ============================================================================

# The [power] sources of sign-off, as {net {layer x y} ...}
set sources {}
set in_power 0
foreach line [split [read_text $configuration_path] \n] {
    if {[regexp {^\s*\[(.*)\]\s*$} $line -> table]} { set in_power [expr {$table eq "power"}]; continue }
    if {!$in_power || ![regexp {^\s*sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net list]} continue
    foreach {- layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $list] {
        dict lappend sources $net [list $layer [nm $x] [nm $y]]
    }
}
if {![dict size $sources]} { fail "supply: no \[power\] sources in $configuration_path" }

dict for {net use} $supplies {
    if {![dict exists $lef_pins $net]} { fail "supply: $net missing"; continue }
    set pin [dict get $lef_pins $net]
    if {[dict get $pin use] ne $use} { fail "supply: $net is USE [dict get $pin use], not USE $use" }
    if {![dict exists $sources $net]} { fail "supply: sign-off gives $net no source"; continue }

    # Every feed point lies on a shape of the net that reaches the die edge.
    foreach point [dict get $sources $net] {
        lassign $point layer x y
        set found 0
        foreach box [dict get $pin shapes] {
            lassign $box shape_layer x0 y0 x1 y1
            if {$shape_layer ne $layer || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
            if {[llength [edges_of $box]]} { set found 1; break }
        }
        if {!$found} { fail "supply: $net has no $layer shape at [um $x] [um $y] that reaches the edge" }
    }
}

# ============================================================================
# Result
# ============================================================================

set layers {}
foreach box $obstructions { dict set layers [lindex $box 0] 1 }
puts "check_lef: [dict size $ports] ports of the netlist, $checked pins checked"
puts "check_lef: obstructions on [join [dict keys $layers]]"
dict for {net points} $sources { puts "check_lef: $net fed at [llength $points] points" }
if {$failures} {
    puts "check_lef: FAIL, $failures faults"
    exit 1
}
puts "check_lef: PASS, size, [dict size $ports] pins, obstructions on [join $signal_layers ,] and supply pins at every feed point"

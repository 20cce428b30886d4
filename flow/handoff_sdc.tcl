#!/usr/bin/env tclsh
# ============================================================================
# handoff_sdc.tcl   Stand-alone SDC of one mode for integration
# ============================================================================

# tclsh flow/handoff_sdc.tcl MODE FOLDER CORNERS BUILD OUT
#   FOLDER holds MODE_CORNER.ref and MODE_CORNER.readback.sdc of
#   scripts/handoff_timing.tcl for each corner, BUILD names the run.
if {[llength $argv] != 5} {
    puts stderr "usage: tclsh flow/handoff_sdc.tcl MODE FOLDER CORNERS BUILD OUT"
    exit 2
}
lassign $argv mode folder corners build out

proc fail {text} {
    puts stderr "handoff_sdc: $text"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ============================================================================
# Constraints as the timer read them back
# ============================================================================

# Each read-back is run in a safe interpreter, in which the object queries
# return tagged names and every command is recorded with its arguments.
proc record_commands {path} {
    set reader [interp create -safe]
    foreach kind {clocks ports pins cells nets lib_cells} {
        $reader eval [list proc get_$kind {names} "list @object $kind \$names"]
    }
    $reader eval {
        set ::commands {}
        proc unknown {args} { lappend ::commands $args; return }
    }
    if {[catch { $reader eval [read_file $path] } message]} { fail "$path: $message" }
    set commands [$reader eval { set ::commands }]
    interp delete $reader
    return $commands
}

proc is_object {word} { expr {[llength $word] == 3 && [lindex $word 0] eq "@object"} }

# An argument that holds objects, alone or in a list, as {kind names}
proc objects {word} {
    if {[is_object $word]} { return [lrange $word 1 2] }
    set kind ""
    set names {}
    foreach item $word {
        if {![is_object $item]} { return {} }
        if {$kind ne "" && [lindex $item 1] ne $kind} { return {} }
        set kind [lindex $item 1]
        lappend names {*}[lindex $item 2]
    }
    if {$kind eq ""} { return {} }
    return [list $kind $names]
}

proc number {value} {
    if {![string is double -strict $value]} { return $value }
    set text [format %.6f $value]
    set text [string trimright [string trimright $text 0] .]
    expr {$text eq "-0" ? "0" : $text}
}

# ============================================================================
# Port names
# ============================================================================

# A bus is written as name[*] where a group holds every bit of it.
proc bus_parts {name} {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} { return [list $base $bit] }
    return [list $name ""]
}

proc port_list {names} {
    set bits {}
    foreach name $names {
        lassign [bus_parts $name] base bit
        dict lappend bits $base $bit
    }
    set words {}
    foreach base [lsort -dictionary [dict keys $bits]] {
        set held [lsort -integer -unique [lsearch -all -inline -not [dict get $bits $base] ""]]
        if {![llength $held]} {
            lappend words $base
        } elseif {[dict exists $::bus_width $base] && [llength $held] == [dict get $::bus_width $base]} {
            lappend words "$base\[*\]"
        } else {
            foreach bit $held { lappend words "$base\[$bit\]" }
        }
    }
    return $words
}

proc render {kind names} {
    if {$kind eq "ports"} { set names [port_list $names] }
    return "\[get_$kind {[join $names]}\]"
}

proc render_word {word} {
    set found [objects $word]
    if {[llength $found]} { return [render {*}$found] }
    if {[llength $word] > 1} { return "{$word}" }
    return [number $word]
}

proc emit {args} { lappend ::lines [join $args] }

# Comment text in lines of at most 74 characters
proc wrap {text} {
    set lines {}
    set line ""
    foreach word $text {
        if {$line ne "" && [string length "$line $word"] > 74} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend lines $line
    return $lines
}

# ============================================================================
# Reference register
# ============================================================================

# Sign-off takes the flop nearest the mean clock arrival in each corner's
# session, so the registers differ by corner. The one written here is the
# flop whose early and late arrival lie nearest those of the sign-off
# register in every corner.
set arrivals    {}
set chosen      {}
set constraints {}
foreach corner $corners {
    set stem $folder/${mode}_$corner
    set ended 0
    foreach line [split [read_file $stem.ref] \n] {
        set words [split $line]
        switch -- [lindex $words 0] {
            arrival {
                if {[llength $words] != 5} { fail "$stem.ref: unparsed line: $line" }
                lassign $words - clock early late pin
                dict set arrivals $clock $pin $corner [list $early $late]
            }
            end { set ended 1 }
            corner - sdc - setup - hold - "" {}
            default { fail "$stem.ref: unparsed line: $line" }
        }
    }
    if {!$ended} { fail "$stem.ref has no end line" }

    set commands [record_commands $stem.readback.sdc]
    set masked {}
    foreach command $commands {
        set at [lsearch -exact $command -reference_pin]
        if {$at >= 0} {
            set clock [lindex [objects [lindex $command [lsearch -exact $command -clock]+1]] 1]
            set pin [lindex [objects [lindex $command $at+1]] 1]
            if {[dict exists $chosen $clock $corner] && [dict get $chosen $clock $corner] ne $pin} {
                fail "$stem.readback.sdc: $clock counts from two registers"
            }
            dict set chosen $clock $corner $pin
            lset command $at+1 reference
        }
        lappend masked $command
    }
    if {$corner ne [lindex $corners 0] && $masked ne $constraints} {
        fail "the constraints read back at $corner differ from those at [lindex $corners 0]"
    }
    set constraints $masked
}

set references {}
dict for {clock by_corner} $chosen {
    if {[dict size $by_corner] != [llength $corners]} { fail "$clock has no reference register at every corner" }
    if {![dict exists $arrivals $clock]} { fail "no flop arrivals of $clock" }
    set best ""
    set best_gap 1e9
    dict for {pin times} [dict get $arrivals $clock] {
        if {[dict size $times] != [llength $corners]} continue
        set gap 0.0
        foreach corner $corners {
            set reference [dict get $by_corner $corner]
            if {![dict exists $arrivals $clock $reference $corner]} {
                fail "$reference, the sign-off register at $corner, has no arrival"
            }
            foreach value [dict get $times $corner] other [dict get $arrivals $clock $reference $corner] {
                set gap [expr {max($gap, abs($value - $other))}]
            }
        }
        if {$gap < $best_gap || ($gap == $best_gap && [string compare $pin $best] < 0)} {
            set best $pin
            set best_gap $gap
        }
    }
    if {$best eq ""} { fail "no flop of $clock has arrivals at every corner" }
    dict set references $clock [list $best $best_gap]
}

# ============================================================================
# Grouping
# ============================================================================

set commands $constraints

# Bus widths from every port that the constraints name
set bus_width {}
set seen {}
foreach command $commands {
    foreach word $command {
        set found [objects $word]
        if {[lindex $found 0] ne "ports"} continue
        foreach name [lindex $found 1] { dict set seen $name 1 }
    }
}
foreach name [dict keys $seen] {
    lassign [bus_parts $name] base bit
    if {$bit ne ""} { dict incr bus_width $base }
}

set design     ""
set clocks     {}
set propagated {}
set uncertain  {}
set slews      {}
set derates    {}
set cases      {}
set drivers    {}
set loads      {}
set delays     {}
set exceptions {}
foreach command $commands {
    set arguments [lrange $command 1 end]
    switch -- [lindex $command 0] {
        current_design { set design [lindex $arguments 0] }
        create_clock - create_generated_clock {
            lappend clocks [join [concat [lindex $command 0] [lmap word $arguments { render_word $word }]]]
        }
        set_propagated_clock {
            lappend propagated {*}[lindex [objects [lindex $arguments 0]] 1]
        }
        set_clock_uncertainty {
            set clock [lindex $arguments end]
            dict lappend uncertain [lmap word [lrange $arguments 0 end-1] { number $word }] {*}$clock
        }
        set_max_transition {
            set limited [objects [lindex $arguments end]]
            if {[lindex $limited 0] ne "clocks"} { fail "set_max_transition on other objects than clocks" }
            set key [lmap word [lrange $arguments 0 end-1] { render_word $word }]
            dict lappend slews $key {*}[lindex $limited 1]
        }
        set_timing_derate {
            lappend derates [join [concat set_timing_derate [lmap word $arguments { render_word $word }]]]
        }
        set_case_analysis {
            lassign $arguments value ports
            dict lappend cases $value {*}[lindex [objects $ports] 1]
        }
        set_driving_cell - set_load {
            set key [lmap word [lrange $arguments 0 end-1] { render_word $word }]
            set ports [lindex [objects [lindex $arguments end]] 1]
            if {[lindex $command 0] eq "set_load"} {
                dict lappend loads $key {*}$ports
            } else {
                dict lappend drivers $key {*}$ports
            }
        }
        set_input_delay - set_output_delay {
            set value [number [lindex $arguments 0]]
            set side both
            set clock ""
            set reference ""
            set flags {}
            set ports {}
            for {set at 1} {$at < [llength $arguments]} {incr at} {
                set word [lindex $arguments $at]
                switch -- $word {
                    -min          { set side min }
                    -max          { set side max }
                    -add_delay    {}
                    -clock        { set clock [lindex [objects [lindex $arguments [incr at]]] 1] }
                    -reference_pin {
                        set reference [lindex $arguments [incr at]]
                        if {$reference ne "reference"} { fail "unexpected reference pin $reference" }
                        set reference [lindex [dict get $references $clock] 0]
                    }
                    default {
                        set found [objects $word]
                        if {[lindex $found 0] eq "ports"} {
                            set ports [lindex $found 1]
                        } elseif {[string match -* $word]} {
                            lappend flags $word
                        } else {
                            fail "[lindex $command 0]: unexpected argument $word"
                        }
                    }
                }
            }
            if {$clock eq "" || ![llength $ports]} { fail "[lindex $command 0] without clock or port" }
            set sides [expr {$side eq "both" ? {min max} : $side}]
            foreach port $ports {
                foreach one $sides {
                    dict set delays [list [lindex $command 0] $clock $reference $flags] $port $one $value
                }
            }
        }
        set_max_delay - set_min_delay - set_false_path - set_multicycle_path - set_disable_timing {
            lappend exceptions [join [concat [lindex $command 0] [lmap word $arguments { render_word $word }]]]
        }
        default { fail "no rule for [lindex $command 0]" }
    }
}

# ============================================================================
# Writing
# ============================================================================

set name [file tail $out]
set rule "# [string repeat = 76]"
set lines {}
emit $rule
set titles {func Functional shift "Scan shift"}
set title [expr {[dict exists $titles $mode] ? [dict get $titles $mode] : [string totitle $mode]}]
emit "# $name   $title mode constraints for integration"
emit $rule
emit ""
foreach line [wrap "Generated by flow/handoff_sdc.tcl from constraints/$mode.sdc on the routed block ($build). Every name is resolved, and the port budgets count from the clock arrival at one named flop, as in sign-off."] {
    emit "# $line"
}
emit ""
emit "set_units -time ps -capacitance fF"
if {$design ne ""} { emit "current_design $design" }

emit ""
emit $rule
emit "# Clocks"
emit $rule
emit ""
foreach line $clocks { emit $line }
emit "set_propagated_clock [render clocks $propagated]"
dict for {arguments names} $uncertain {
    emit set_clock_uncertainty {*}$arguments [render clocks [lsort -unique $names]]
}
dict for {arguments names} $slews {
    emit set_max_transition {*}$arguments [render clocks [lsort -unique $names]]
}

emit ""
emit $rule
emit "# Derates"
emit $rule
emit ""
foreach line $derates { emit $line }

if {[dict size $cases]} {
    emit ""
    emit $rule
    emit "# Mode"
    emit $rule
    emit ""
    dict for {value ports} $cases { emit set_case_analysis $value [render ports $ports] }
}

emit ""
emit $rule
emit "# Drivers and loads"
emit $rule
emit ""
dict for {key ports} $drivers { emit set_driving_cell {*}$key [render ports $ports] }
dict for {key ports} $loads   { emit set_load {*}$key [render ports $ports] }

emit ""
emit $rule
emit "# Port budgets"
emit $rule
dict for {clock entry} $references {
    lassign $entry pin gap
    emit ""
    foreach line [wrap "Budgets on $clock count from its arrival at the flop below, which lies within [format %.3f $gap] ps of the flop that sign-off takes at each corner."] {
        emit "# $line"
    }
    emit "#   $pin"
    foreach corner $corners {
        lassign [dict get $arrivals $clock $pin $corner] early late
        emit [format "#   %-3s early %8.3f ps, late %8.3f ps, sign-off %s" [string toupper $corner] $early $late \
            [dict get $chosen $clock $corner]]
    }
}

# Ports that take delays of more than one clock need -add_delay.
set keys_of {}
dict for {key by_port} $delays {
    foreach port [dict keys $by_port] { dict lappend keys_of $port $key }
}
dict for {key by_port} $delays {
    lassign $key command clock reference flags
    set groups {}
    dict for {port sides} $by_port {
        set add [expr {[llength [dict get $keys_of $port]] > 1}]
        set sorted [concat {*}[lmap side {max min} {
            if {![dict exists $sides $side]} continue
            list $side [dict get $sides $side]
        }]]
        dict lappend groups [list $sorted $add] $port
    }
    set ordered [lsort -dictionary -index 1 [lmap {group ports} $groups { list $group [lindex [lsort -dictionary $ports] 0] $ports }]]
    emit ""
    foreach entry $ordered {
        lassign $entry group - ports
        lassign $group sides add
        set head [list $command -clock [render clocks $clock]]
        if {$reference ne ""} { lappend head -reference_pin [render pins $reference] }
        lappend head {*}$flags
        if {$add} { lappend head -add_delay }
        set values [lsort -unique [dict values $sides]]
        if {[dict size $sides] == 2 && [llength $values] == 1} {
            emit {*}$head $values [render ports $ports]
        } else {
            foreach side {max min} {
                if {[dict exists $sides $side]} {
                    emit {*}$head -$side [dict get $sides $side] [render ports $ports]
                }
            }
        }
    }
}

if {[llength $exceptions]} {
    emit ""
    emit $rule
    emit "# Exceptions"
    emit $rule
    emit ""
    emit "# Their reasons are given beside them in the block's own constraints."
    foreach line $exceptions { emit $line }
}

set channel [open $out.new w]
puts $channel [join $lines \n]
close $channel
file rename -force $out.new $out
puts "handoff_sdc: $out, [llength $lines] lines"
dict for {clock entry} $references {
    puts [format "handoff_sdc: %s counts from %s, within %.3f ps of sign-off's register" $clock {*}$entry]
}

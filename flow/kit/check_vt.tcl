#!/usr/bin/env tclsh
# ============================================================================
# check_vt.tcl   Fails when an SLVT cell reaches a view or netlist
# ============================================================================

if {![llength $argv]} {
    puts stderr "usage: tclsh flow/kit/check_vt.tcl FILE_OR_FOLDER.."
    exit 2
}

# Cell names end in the Vt tag: _L, _R, _SL or _SRAM. Only L and R may
# appear anywhere.
set barred {[A-Za-z0-9]+_ASAP7_75t_(?:SL|SRAM)(?![A-Za-z0-9])}
set allowed {[A-Za-z0-9]+_ASAP7_75t_(?:L|R)(?![A-Za-z0-9])}

proc files_under {path} {
    if {[file isfile $path]} { return [list $path] }
    if {![file isdirectory $path]} {
        puts stderr "check_vt: $path does not exist"
        exit 1
    }
    set found {}
    foreach name [lsort [glob -nocomplain -directory $path *]] {
        lappend found {*}[files_under $name]
    }
    return $found
}

proc read_all {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set data [read $channel]
    close $channel
    return $data
}

set files {}
foreach path $argv { lappend files {*}[files_under $path] }
if {![llength $files]} {
    puts stderr "check_vt: no file to check"
    exit 1
}

set bad 0
set cells 0
foreach path $files {
    if {[regexp {SLVT|_SL_|SRAM_} [file tail $path]]} {
        puts "check_vt: FAIL $path is an SLVT or SRAM-Vt view"
        incr bad
        continue
    }
    set data [read_all $path]
    set hits [lsort -unique [regexp -all -inline $barred $data]]
    incr cells [llength [regexp -all -inline $allowed $data]]
    if {[llength $hits]} {
        puts "check_vt: FAIL $path names [llength $hits] barred cells, such as [lrange $hits 0 4]"
        incr bad
    }
}

if {$bad} {
    puts "check_vt: FAIL in $bad of [llength $files] files"
    exit 1
}
if {!$cells} {
    puts "check_vt: FAIL no LVT or RVT cell name was found, so nothing was checked"
    exit 1
}
puts "check_vt: PASS [llength $files] files, $cells LVT and RVT names, no SLVT"

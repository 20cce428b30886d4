#!/usr/bin/env tclsh
# ============================================================================
# make_kit.tcl   SLVT-free ASAP7 views built from the installed kit
# ============================================================================

if {![llength $argv]} {
    puts stderr "usage: tclsh flow/kit/make_kit.tcl OUTPUT_FOLDER ?MACRO..?"
    exit 2
}
set out [lindex $argv 0]

if {![info exists env(FLOW_HOME)]} {
    puts stderr "make_kit: FLOW_HOME is not set"
    exit 2
}
set platform [file join $env(FLOW_HOME) platforms asap7]

# ============================================================================
# Selection
# ============================================================================

set vts     {LVT RVT}
set tags    {LVT L RVT R}
set corners {SS TT FF}
set groups  {AO INVBUF OA SEQ SIMPLE}

# The macros of this block unless others are named
set macros [lrange $argv 1 end]
if {![llength $macros]} { set macros {fakeregfile_128x64 fakeram_256x64} }

set stamps {
    AO      211120
    INVBUF  220122
    OA      211120
    SEQ     220123
    SIMPLE  211120
}

set tech_lef  asap7_tech_1x_201209.lef
set cell_lef  asap7sc7p5t_28_%s_1x_220121a.lef
set cell_gds  asap7sc7p5t_28_%s_220121a.gds

# ============================================================================
# Helpers
# ============================================================================

proc fail {text} {
    puts stderr "make_kit: $text"
    exit 1
}

proc need {path} {
    if {![file readable $path]} { fail "missing kit file $path" }
    return $path
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set data [read $channel]
    close $channel
    return $data
}

proc write_text {path data} {
    file mkdir [file dirname $path]
    set channel [open $path wb]
    puts -nonewline $channel $data
    close $channel
}

file delete -force $out
file mkdir $out

# ============================================================================
# Liberty by corner
# ============================================================================

set lib_files {}
foreach corner $corners {
    set lower [string tolower $corner]
    foreach vt $vts {
        foreach group $groups {
            set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $stamps $group].lib
            set source [file join $platform lib NLDM $name]
            if {![file exists $source]} { set source $source.gz }
            set target [file join $out lib $lower $name]
            write_text $target [read_text [need $source]]
            dict lappend lib_files $lower [file join lib $lower $name]
        }
    }
}

# Both macros ship one typical view. The same file serves every corner and
# the constraints give it a 10% derate.
set macro_libs {}
foreach macro $macros {
    set target [file join $out lib macros $macro.lib]
    write_text $target [read_text [need [file join $platform lib NLDM $macro.lib]]]
    lappend macro_libs [file join lib macros $macro.lib]
}

# ============================================================================
# LEF and GDS
# ============================================================================

set lef_files [list [file join lef $tech_lef]]
file mkdir [file join $out lef] [file join $out gds]
file copy [need [file join $platform lef $tech_lef]] [file join $out lef]

set gds_files {}
foreach {vt tag} $tags {
    set name [format $cell_lef $tag]
    file copy [need [file join $platform lef $name]] [file join $out lef]
    lappend lef_files [file join lef $name]

    set name [format $cell_gds $tag]
    file copy [need [file join $platform gds $name]] [file join $out gds]
    lappend gds_files [file join gds $name]
}

set macro_lefs {}
foreach macro $macros {
    file copy [need [file join $platform lef $macro.lef]] [file join $out lef]
    lappend macro_lefs [file join lef $macro.lef]
}

# ============================================================================
# Cells barred from use
# ============================================================================

# SLVT and SRAM-Vt views are never read, and the patterns bar them again in
# case another view brings them in.
set barred_vt {*_ASAP7_75t_SL *_ASAP7_75t_SRAM}

# Weak cells crowd the pins, as in the stock platform.
set barred_weak {*x1p*_ASAP7* *xp*_ASAP7*}

# Synthesis maps every register to a DFFHQN, which has an SDFH twin for the
# scan swap. Scan, latch, negative-edge and Q-output flops stay out. The RTL's
# clock gate wrappers instantiate ICGx1, so only the larger gates are barred.
set barred_synth_seq {
    SDF*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7*
    ICGx[2-9]*_ASAP7*
}

# After the scan swap no new plain flop may appear in repair, clock tree or
# ECO, so the DFFHQN cells are barred there too.
set barred_layout_seq {
    DFFHQN*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7*
    DHLx*_ASAP7* DLLx*_ASAP7* ICG*_ASAP7* SDFL*_ASAP7*
}

set dont_use_synth  [lrange [concat $barred_vt $barred_weak $barred_synth_seq] 0 end]
set dont_use_layout [lrange [concat $barred_vt $barred_weak $barred_layout_seq] 0 end]
write_text [file join $out dont_use_synth.txt]  "[join $dont_use_synth \n]\n"
write_text [file join $out dont_use_layout.txt] "[join $dont_use_layout \n]\n"

# ============================================================================
# Index for Tcl and make
# ============================================================================

# Both indexes find the folder from their own location, so the set-up can
# be written anywhere and read from any working folder.
set tcl "# Views of the SLVT-free ASAP7 set-up, written by make_kit.tcl\n\n"
append tcl "if {\[info script\] eq {}} { error \"kit.tcl must be sourced from its file\" }\n"
append tcl "set ::kit(root) \[file dirname \[file normalize \[info script\]\]\]\n\n"
proc tcl_paths {names} {
    set paths [lmap name $names { format {$::kit(root)/%s} $name }]
    return "\[list [join $paths { }]\]"
}
foreach lower [string tolower $corners] {
    append tcl [format "set %-22s %s\n" ::kit(lib,$lower) [tcl_paths [dict get $lib_files $lower]]]
}
append tcl [format "set %-22s %s\n" ::kit(lef,tech) "\"\$::kit(root)/[lindex $lef_files 0]\""]
foreach {key names} [list \
        lib,macros $macro_libs \
        lef,cells  [lrange $lef_files 1 end] \
        lef,macros $macro_lefs \
        gds,cells  $gds_files] {
    append tcl [format "set %-22s %s\n" ::kit($key) [tcl_paths $names]]
}
foreach {key value} [list \
        macros          $macros \
        dont_use,synth  $dont_use_synth \
        dont_use,layout $dont_use_layout \
        site            asap7sc7p5t \
        tap             TAPCELL_ASAP7_75t_R \
        tie             {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L} \
        platform        $platform] {
    append tcl [format "set %-22s %s\n" ::kit($key) [list $value]]
}
write_text [file join $out kit.tcl] $tcl

set mk "# Views of the SLVT-free ASAP7 set-up, written by make_kit.tcl\n\n"
append mk "KIT_ROOT := \$(realpath \$(dir \$(lastword \$(MAKEFILE_LIST))))\n\n"
proc make_paths {names} {
    return [join [lmap name $names { format {$(KIT_ROOT)/%s} $name }] { }]
}
foreach lower [string tolower $corners] {
    append mk [format "%-20s := %s\n" KIT_LIB_[string toupper $lower] [make_paths [dict get $lib_files $lower]]]
}
foreach {name value} [list \
        KIT_LIB_MACROS      [make_paths $macro_libs] \
        KIT_LEF             [make_paths [concat $lef_files $macro_lefs]] \
        KIT_GDS             [make_paths $gds_files] \
        KIT_MACROS          [join $macros { }] \
        KIT_DONT_USE_SYNTH  [join $dont_use_synth { }] \
        KIT_DONT_USE_LAYOUT [join $dont_use_layout { }] \
        KIT_PLATFORM        $platform] {
    append mk [format "%-20s := %s\n" $name $value]
}
write_text [file join $out kit.mk] $mk

proc count_files {folder} {
    set count [llength [glob -nocomplain -directory $folder -types f *]]
    foreach inner [glob -nocomplain -directory $folder -types d *] {
        incr count [count_files $inner]
    }
    return $count
}
puts "make_kit: [count_files $out] files in $out"

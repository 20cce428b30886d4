# ============================================================================
# cell_models.tcl   Run-time copies of the kit's cell models
# ============================================================================

# tclsh tests/scan/cell_models.tcl OUT_FOLDER
if {$argc != 1} {
    puts stderr "usage: tclsh tests/scan/cell_models.tcl OUT_FOLDER"
    exit 2
}
set out [lindex $argv 0]

source build/kit/kit.tcl
set source_folder $kit(platform)/verilog/stdcell

# The platform carries behavioural models of the RVT cells only. The LVT
# cells have the same functions, so each file is copied a second time with
# the LVT suffix. dff.v is left out because it redefines the kit's
# registers without their unknown-state tables.
set sources [lsort [glob -nocomplain $source_folder/asap7sc7p5t_*_RVT_TT_*.v]]
lappend sources $source_folder/empty.v
if {[llength $sources] != 6} {
    puts stderr "cell_models: expected five cell files and empty.v in $source_folder, found [llength $sources]"
    exit 1
}

file mkdir $out
set copies {}
foreach source $sources {
    set handle [open $source]
    set text [read $handle]
    close $handle
    foreach vt {R L} {
        set copy $out/[file rootname [file tail $source]]_$vt.v
        set handle [open $copy w]
        puts -nonewline $handle [string map [list _75t_R _75t_$vt] $text]
        close $handle
        lappend copies $copy
    }
}

set handle [open $out/cells.f w]
puts $handle [join $copies \n]
close $handle
puts "cell_models: [llength $copies] files in $out"

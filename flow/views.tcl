# ============================================================================
# views.tcl   Abstract and timing views of the routed block
# ============================================================================

source flow/settings.tcl
source build/kit/kit.tcl

set layout_dir $::env(LAYOUT_DIR)
set views_dir  $::env(VIEWS_DIR)
set corner     $::env(CORNER)
set_thread_count $design(threads)

# ============================================================================
# Routed block at one corner
# ============================================================================

# One corner is loaded in each session, because with several the model of
# the fast corner takes the slow clock-to-output delays.
foreach lib [concat $kit(lib,$corner) $kit(lib,macros)] { read_liberty $lib }
read_db $layout_dir/5_2_eco.odb
read_spef $layout_dir/final.spef

# The functional constraints without the input drive, which the model would
# otherwise add to every arc from an input.
read_sdc $views_dir/views.sdc
set_propagated_clock [all_clocks]
source $kit(platform)/setRC.tcl

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name argon_tq_$corner -cell_name $design(top) \
    $views_dir/$design(top)_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design(top).lef
}

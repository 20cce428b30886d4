# ============================================================================
# pdn.tcl   Power grid from rails to the M8 and M9 mesh
# ============================================================================

source flow/stage.tcl
open_stage 2_3_taps

# ============================================================================
# Supply nets
# ============================================================================

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The supply enters at the ends of the M9 straps on the block edges, where
# the codec core's mesh continues.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $grid(rail_width) -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width $grid(m5_width) -spacing $grid(m5_spacing) \
    -pitch $grid(m5_pitch) -offset [expr {$grid(m5_pitch) / 2.0}]
add_pdn_stripe -grid core -layer M6 -width $grid(m6_width) -spacing $grid(m6_spacing) \
    -pitch $grid(m6_pitch) -offset [expr {$grid(m6_pitch) / 2.0}]
add_pdn_stripe -grid core -layer M7 -width $grid(m7_width) \
    -pitch $grid(m7_pitch) -offset [expr {$grid(m7_pitch) / 4.0}]

# Mesh
add_pdn_stripe -grid core -layer M8 -width $grid(mesh_width) \
    -pitch $grid(mesh_pitch) -offset [expr {$grid(mesh_pitch) / 4.0}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $grid(mesh_width) \
    -pitch $grid(mesh_pitch) -offset [expr {$grid(mesh_pitch) / 4.0}] -extend_to_boundary

# Vias. Two cut pitches are wider than the generator's own, because its
# V6 and V8 arrays break the kit's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $grid(m6_m7_cut) $grid(m6_m7_cut)]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $grid(m8_m9_cut) $grid(m8_m9_cut)]

# ============================================================================
# Macro grids
# ============================================================================

# Each macro has its supply pins on M4 rows across its width. M5 straps over
# the macro cross them and meet the core grid's M6.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
    -halo [list $floorplan(halo_x) $floorplan(halo_y) $floorplan(halo_x) $floorplan(halo_y)]
add_pdn_stripe -grid macros -layer M5 -width $grid(macro_width) \
    -pitch $grid(macro_pitch) -offset [expr {$grid(macro_pitch) / 2.0}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

save_stage 2_4_pdn

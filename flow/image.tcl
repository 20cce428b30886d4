# ============================================================================
# image.tcl   Layout picture from a DEF
# ============================================================================

# openroad -exit flow/image.tcl with DEF and IMAGE in the environment
source build/kit/kit.tcl

read_lef $::kit(lef,tech)
foreach lef [concat $::kit(lef,cells) $::kit(lef,macros)] { read_lef $lef }
read_def $::env(DEF)

# Supply wires cover the cells at this scale, so they are left out.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)

# ============================================================================
# image.tcl   Layout picture from a DEF
# ============================================================================

# openroad -exit flow/image.tcl with DEF and IMAGE in the environment
source build/kit/kit.tcl

read_lef $::kit(lef,tech)
foreach lef [concat $::kit(lef,cells) $::kit(lef,macros)] { read_lef $lef }
read_def $::env(DEF)

save_image -width 1600 $::env(IMAGE)

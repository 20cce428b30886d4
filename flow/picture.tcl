# ============================================================================
# picture.tcl   Small picture of the routed block
# ============================================================================

# Run with DEF and IMAGE in the environment, by a viewer that reads DEF.
source build/kit/kit.tcl

read_lef $::kit(lef,tech)
foreach lef [concat $::kit(lef,cells) $::kit(lef,macros)] { read_lef $lef }
read_def $::env(DEF)

# The supply mesh and fill would hide the macros and the signal wiring.
save_image -width 480 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(IMAGE)

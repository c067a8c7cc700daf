# ============================================================================
# image.tcl    Picture of a placed level from its DEF
# ============================================================================

# openroad -exit flow/image.tcl, with KIT, DEF, IMAGE, IMAGE_WIDTH and for the top
# BLOCK_LEF in the environment; QT_QPA_PLATFORM=offscreen.

source $::env(KIT)

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
    foreach lef $::env(BLOCK_LEF) {
        read_lef $lef
    }
}
read_def $::env(DEF)

# Cells, macros and pins; supply straps would hide them.
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)

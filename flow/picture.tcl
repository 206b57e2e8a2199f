# ==========================================================================
# picture.tcl    Layout picture of a stage
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply wires hide the placement, so only cells, pads and macros are drawn
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Regions true} \
    $::env(PICTURE_FILE)

# Layout picture of a stage's DEF, drawn by the open tool

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$cell.lef
}
read_def $::env(PICTURE_DEF)

# PICTURE_AREA (x0 y0 x1 y1, um) draws a part of the die at a finer scale
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    set area [list -area $::env(PICTURE_AREA) -resolution 1.0]
} else {
    set area [list -resolution 3.7]
}

# Cells and macros over the supply straps, which would hide them; fill would hide the cells
save_image {*}$area \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(PICTURE_PNG)

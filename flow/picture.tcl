# Layout picture of a stage's DEF, drawn by the open tool

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$cell.lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros over the supply straps, which would hide them; fill would hide the cells
save_image -resolution 3.7 \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(PICTURE_PNG)

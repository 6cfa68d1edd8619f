# Pictures of a placed layout

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(STAGE_INPUT)

save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(STAGE_OUTPUT).png
save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Placement Density" true] $::env(STAGE_OUTPUT)_density.png

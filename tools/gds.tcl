# GDS of the final layout, with the kit's cells and SRAMs merged in
read_db $::env(STAGE_INPUT)
set cell_layouts [list $::env(PLATFORM_DIR)/gds/sg13g2_stdcell.gds]
foreach macro $::env(MACROS) {
    lappend cell_layouts $::env(SRAM_DIR)/gds/$macro.gds
}
# The SRAMs' bit-cell frame cells are empty in the kit's GDS.
write_gds -tech $::env(PLATFORM_DIR)/sg13g2.lyt -cells $cell_layouts \
    -allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)} \
    $::env(STAGE_OUTPUT)

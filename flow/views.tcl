# Hand-off views of the routed block, one session for the abstract and one for each corner

set_thread_count $::env(THREADS)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# Libraries
# Extraction needs the cells' libraries loaded. Without them the wire
# resistances came out far below those of the flow and sign-off (0.3 against
# 20 ohms on one net). The abstract's session takes the typical ones, and
# any corner would serve, since the parasitics carry no pin loads.
set library_corner [expr {$corner eq "abstract" ? "typ" : $corner}]
# The SRAMs' fast views are characterized at -55 C, the cells' at -40 C.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $library_corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $library_corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_$macro_corner.lib
}

read_db $::env(STAGE_INPUT)

# Abstract and parasitics
# Every layer that carries wiring is blocked over the whole block, so the top
# level routes over it on TopMetal2 alone. The platform has one set of
# extraction rules, so the parasitics hold for every corner and are
# extracted once. Shorts that the router left are only warned about here,
# because the route gate and sign-off judge them.
if {$corner eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/ief.lef

    source $::env(PLATFORM_DIR)/setRC.tcl
    source $::env(FLOW_DIR)/via_resistance.tcl
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
    write_spef $::env(VIEW_SPEF)
    exit
}

# Parasitics and constraints
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Timing model
write_timing_model -library_name ief_$corner -cell_name ief $view_dir/ief_$corner.lib

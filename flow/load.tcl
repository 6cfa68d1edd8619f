# Libraries, design, constraints and wire models for one stage

set_thread_count $::env(THREADS)

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}

if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
    foreach macro $::env(MACROS) {
        read_lef $::env(SRAM_DIR)/lef/$macro.lef
    }
    read_verilog $stage_input
    link_design ief
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

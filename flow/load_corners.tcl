# Libraries at the slow and fast corners, design, constraints and wire models

set_thread_count $::env(THREADS)

define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $::env(MACROS) {
    read_liberty -corner slow $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $::env(SRAM_DIR)/lib/${macro}_fast_1p32V_m55C.lib
}

read_db $stage_input
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/via_resistance.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

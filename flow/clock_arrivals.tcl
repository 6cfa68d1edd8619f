# Clock arrivals at the registers of a routed layout, for the stand-alone hand-off constraints

set_thread_count $::env(THREADS)

# One corner per run. The SRAMs' fast views are characterized at -55 C.
set corner $::env(ARRIVAL_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_$macro_corner.lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(VIEW_SPEF)

# The constraints measure the arrivals as they are read
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

# STA counts the port delays from the register that at_mean_arrival names,
# from its late clock arrival for -max and its early one for -min, so both
# are written beside the mean.
set lines {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean [mean_clock_arrival $name]
    set words [at_mean_arrival $name]
    if {[llength $words] != 4} {
        error "no reference register for $name: '$words'"
    }
    set reference [lindex $words end]
    set early [get_property $reference arrival_min_rise]
    set late [get_property $reference arrival_max_rise]
    set line [format "%s mean %.6f reference %s early %.6f late %.6f" \
        $name $mean [get_full_name $reference] $early $late]
    lappend lines $line
    puts $line
}
set arrivals [open $::env(ARRIVALS) w]
puts $arrivals [join $lines \n]
close $arrivals

# Verilog netlist of a layout: openroad def_to_verilog.tcl with DEF_FILE and NETLIST set

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# DEF keeps instances and nets apart, Verilog does not: an instance that
# shares its name with a net is renamed, or the simulator may bind the pin
# to the instance and leave the net open.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        $inst rename "${name}_cell"
        incr renamed
    }
}
puts "netlist: $renamed instances renamed that shared a name with a net"

# Fill, tap and decap cells have no model and no function
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(NETLIST)

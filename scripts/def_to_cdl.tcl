# Transistor-level view of a layout for the kit's LVS deck:
# openroad def_to_cdl.tcl with DEF_FILE and CDL set.
# The cells' and SRAMs' subcircuits come from the kit's CDL; fill cells have
# no devices and are left out.

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
set masters [list $::env(PLATFORM_DIR)/cdl/sg13g2_stdcell.cdl]
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
    lappend masters $::env(SRAM_DIR)/cdl/$macro.cdl
}
read_def $::env(DEF_FILE)

# Every supply pin must be on a net, or the netlist would float it.
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr floating
            if {$floating <= 10} {
                puts "cdl: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
        }
    }
}
puts "cdl: $floating supply pins on no net"
if {$floating > 0} {
    exit 1
}
write_cdl -masters $masters $::env(CDL)
puts "cdl: written $::env(CDL)"

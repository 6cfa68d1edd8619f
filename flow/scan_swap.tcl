# Scan flip-flops in place of plain ones, and test enables

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Swap
# The scan twins have more pins, so each flip-flop is made anew under its
# own name. Scan data stays open until the chains are stitched after global placement.
set swapped 0
set gates 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $scan_twin $master_name]} {
        set name [$inst getName]
        $inst rename "$name.plain"
        set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL"} {
                [$scan_flop findITerm [[$pin getMTerm] getName]] connect $net
            }
        }
        [$scan_flop findITerm SCE] connect $scan_enable
        odb::dbInst_destroy $inst
        incr swapped
    } elseif {$master_name eq "sg13g2_slgcp_1"} {
        # Synthesis ties the test enable of the gates that it infers low.
        set test_enable [$inst findITerm SCE]
        if {[$test_enable getNet] ne $scan_enable} {
            $test_enable disconnect
            $test_enable connect $scan_enable
            incr gates
        }
    }
}
puts "scan swap: $swapped flip-flops, $gates inferred clock gates joined to scan_en"

set left [lmap inst [$block getInsts] {
    expr {[dict exists $scan_twin [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $left]} {
    error "scan swap: [llength $left] flip-flops without a scan twin, such as [lindex $left 0]"
}

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

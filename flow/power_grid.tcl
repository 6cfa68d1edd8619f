# Supply grid

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Strap sizes
# At 150 to 300 mW from 1.2 V the core draws up to 250 mA over about 8.5 mm2,
# some 30 nA per um2. Metal1 rails and Metal5 straps both run east-west, so
# the rails reach TopMetal1 through via stacks. A Metal1 rail (0.44 um,
# 0.31 ohm/um) carries a 3.78 um band, 0.11 uA/um, and between TopMetal1
# straps of one net 100 um apart it drops j*r*L^2/8 = 0.4 mV. A 2 um Metal5
# strap (0.05 ohm/um) carries a 38 um band, 1.2 uA/um, and drops 0.8 mV over
# the same span. The TopMetal1 straps are the block's pins and are fed along
# their length, so the static drop stays near 0.1% and most of the 3% budget
# is left to the vias and the top's grid. The pitches are set instead by the
# SRAMs, whose Metal4 supply pins want a Metal5 crossing every 38 um, and by
# routing: the straps take 10% of Metal5 and 10% of TopMetal1.
define_pdn_grid -name core -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal5 runs along the rails, so each strap lies on a rail of its own net
# (VSS on multiples of 7.56 um from the core's edge, VDD halfway between);
# a strap over the other net's rail would block that rail's via stacks.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 37.8 -spacing 16.9 -offset 6.56 -starts_with GROUND
# Each TopMetal1 pair stands 5 um apart so that the first pair fits in the
# west strip, whose rows no other strap reaches.
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 100.0 -spacing 5.0 -offset 2.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_pg_pins
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

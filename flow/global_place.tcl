# First global placement, ahead of the scan stitch

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Tie cells
# Synthesis leaves one tie cell for every constant pin, such as the clear
# pins of registers without a reset. Placed as one net, it gets a buffer
# tree whose slews the sign-off timing still checks, so each pin gets its
# own tie cell first.
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Room for wires
# The lane bands and the macro channels run out of vertical tracks, so the
# placer swells cells where its trial routes crowd.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_wns
report_tns

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

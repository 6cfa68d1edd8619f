# First global placement, ahead of the scan stitch

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_wns
report_tns

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

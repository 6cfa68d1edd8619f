# Clock trees

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/load_corners.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# The Liberty fanout limit of 8 binds the clock nets too, so clusters hold
# at most 8 sinks. The skew bound keeps the builder from trading skew for
# data slack, which the flight revision could not take back on a frozen tree.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_SINK_SLEW) \
    -apply_ndr none

estimate_parasitics -placement
report_clock_skew
report_wns
report_worst_slack -min

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

# Clock tree and timing repair on the routed layout
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

repair_clock_tree -max_skew $::env(CTS_MAX_SKEW) -extract_args $extract_args -route_args $::env(DETAILED_ROUTE_ARGS)

repair_routed_timing -setup_margin 0.0 -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args $extract_args \
    -design_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)] \
    -route_args $::env(DETAILED_ROUTE_ARGS)

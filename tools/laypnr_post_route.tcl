# Setup and hold repair on extracted parasitics after the detailed route.
# laypnr's own step repairs, routes the changed nets again and extracts
# anew, round by round, and takes back a round that makes things worse.
# The hold margin and options match those of the earlier repairs, and its routing
# writes its markers to route_drc_repair.rpt, which the stage checks.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -hold_margin $::hold_margin -hold_args $::hold_repair_args \
  -route_args [list -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
    -output_drc $::env(REPORTS_DIR)/route_drc_repair.rpt]

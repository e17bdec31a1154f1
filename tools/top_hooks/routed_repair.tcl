# Repair on extracted wires, routing and extracting again after each round.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rcx_rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/5_route.drc.rpt]

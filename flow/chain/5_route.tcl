source flow/lib.tcl
source flow/chain/config.tcl
set ::clock_tree_built 1
open_stage 4_cts {slow fast}

# SETTINGS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
run_hook route

# CONGESTION
# A copy of the design is routed first, so that a crowded placement stops here
# with a map of its hot spots.
file mkdir $build/reports
if {![check_routability -report_file $build/reports/5_route.congestion.rpt]} {
    error "the placement will not route clean, see $build/reports/5_route.congestion.rpt"
}

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $build/reports/5_route.overflow.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $build/reports/5_route.overflow.rpt
estimate_parasitics -global_routing
report_stage 5_groute

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the kit has no diode. The
# check runs all the same, and detailed routing bridges in metal whatever a
# kit with rules would find.
check_antennas -report_file $build/reports/5_route.antenna.rpt

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/5_route.drc.rpt

# REPAIR ON EXTRACTED WIRES
# Detailed routing takes a few picoseconds of hold from short paths that the
# global routes had padded to the margin, so hold is repaired once more.
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rcx_rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/5_route.drc.rpt]

# RESULTS
run_hook route_checks
save_stage 5_route
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage 5_route
report_cells 5_route
report_clock_skew > $build/reports/5_route.skew.rpt

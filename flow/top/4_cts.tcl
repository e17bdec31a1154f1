source flow/top/lib.tcl
open_stage 3_place {slow fast}

# SETTINGS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
run_hook cts

# TREES
# Both clocks are built in one call. The partitions' clock pins are sinks
# whose insertion delay the tree builder takes from their timing views, so the
# top's registers come that much later than the partition pins.
clock_tree_synthesis -max_skew $max_skew -max_slew $clock_slew
report_cts -out_file $build/reports/4_cts.tree.rpt
detailed_placement

# PORT BUDGETS
# Read again with the trees built, so that the port delays count from the
# registers' mean arrival.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_clock_skew > $build/reports/4_cts.skew.rpt

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design
detailed_placement
check_placement

# RESULTS
estimate_parasitics -placement
report_stage 4_cts
report_cells 4_cts
report_clock_skew >> $build/reports/4_cts.skew.rpt
run_hook cts_checks
save_stage 4_cts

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

# SCAN ORDER
# The chains were stitched by place before the tree existed. A link between
# flops whose clock paths part near the root carries the early and late
# derates of most of the latency, and asks for hold buffers however short it
# is. Each chain is therefore stitched again with the flops of one leaf net
# next to each other, leaves in the order in which the chain first reached
# them and flops in their old order within a leaf.
source flow/top/scan_order.tcl

# PORT STRIPS
# The sample inputs count from one register's clock arrival, and none of the
# clock path that it shares with an input strip is credited, so the early and
# late derates of the whole latency come on top of the skew, and each input bit
# asked for four to five hold buffers. The input strips therefore take their
# clock one leaf buffer earlier, and the output strips one buffer later, which
# keeps the port registers centred on their mean.
source flow/top/strips.tcl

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

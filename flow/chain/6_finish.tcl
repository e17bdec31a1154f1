source flow/lib.tcl
source flow/chain/config.tcl
set ::clock_tree_built 1
open_stage 5_route {slow fast}

# FILL
# Every gap in every row gets a filler, so that the wells and the supply
# rails run unbroken from end cap to end cap.
filler_placement [fill_cells]
check_placement

# SUPPLY
global_connect

# RESULTS
# The database and DEF are written before extraction, which drops the
# router's patches.
run_hook finish_checks
save_stage 6_finish
set final $build/final
file mkdir $final
write_def $final/$design.def
write_verilog $final/$design.v

# PARASITICS
extract_parasitics -ext_model_file $rcx_rules
write_spef $final/$design.spef
read_spef $final/$design.spef
report_stage 6_finish
report_cells 6_finish
report_clock_skew > $build/reports/6_finish.skew.rpt
report_clock_skew -hold >> $build/reports/6_finish.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_finish.limits.rpt

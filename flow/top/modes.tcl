source flow/top/lib.tcl

# The flow times the test pins free. Sign-off holds them by case analysis, in
# the functional mode at 0 and in shift mode at 1, so each stage is also read
# in both modes, a session each.
set stage $::env(MODE_STAGE)
set mode $::env(MODE)
set ::SIGNOFF_MODE $mode
if {$stage ni {1_floorplan 2_pdn 3_place}} {
    set ::clock_tree_built 1
    open_stage $stage {slow fast}
} else {
    open_stage $stage
}

# PARASITICS
# The constraints are read again on the wires, as sign-off reads them, because
# the register that the port delays count from is picked by its arrival.
if {$stage in {5_route 6_finish}} {
    extract_parasitics -ext_model_file $rcx_rules -for_timing
} else {
    estimate_parasitics -placement
}
read_sdc $sdc

# SLACK
file mkdir $build/reports
set out $build/reports/$stage.$mode
report_worst_slack -max > $out.slack.rpt
report_tns >> $out.slack.rpt
report_worst_slack -min >> $out.slack.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out.ends.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $out.ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $out.paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $out.paths.rpt

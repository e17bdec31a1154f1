# ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
file mkdir $build/reports
reroute $bottom_layer $top_layer $build/reports/eco.drc.rpt
compare_cells $before [cell_snapshot]

# RECORD
write_traced $build/reports/eco.traced

# SUPPLY
global_connect

# RESULTS
# As in the fill stage, the database and DEF are written before extraction.
# The stage ends with the fill stage's checks and the new wires' slew, load
# and fanout below. Its setup and hold are read from the reports, as at the
# fill stage.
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
read_sdc $sdc
report_stage 6_finish
report_cells 6_finish
report_clock_skew > $build/reports/6_finish.skew.rpt
report_clock_skew -hold >> $build/reports/6_finish.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_finish.limits.rpt
if {[file size $build/reports/6_finish.limits.rpt] > 0} {
    error "eco: slew, load or fanout over a limit, see $build/reports/6_finish.limits.rpt"
}

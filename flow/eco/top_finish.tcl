# ROUTE
route_eco $before

# RESULTS
# The stage ends with the fill stage's checks and the new wires' slew, load
# and fanout below. Its setup and hold are read from the reports, as at the
# fill stage.
run_hook finish_checks
write_finished 1
if {[file size $build/reports/6_finish.limits.rpt] > 0} {
    error "eco: slew, load or fanout over a limit, see $build/reports/6_finish.limits.rpt"
}

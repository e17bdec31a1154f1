# A copy of the design is routed first, so that a crowded placement stops here
# with a map of its hot spots.
if {![check_routability -report_file $build/reports/5_route.congestion.rpt]} {
    error "the placement will not route clean, see $build/reports/5_route.congestion.rpt"
}

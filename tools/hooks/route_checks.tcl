# The stage fails on an unrouted net, any router violation, an antenna
# violation, or a broken slew, load or fanout limit. Setup and hold are read
# from the extracted wires in the reports.
check_run {placement power_grid routed route_violations antennas clocked timed limits}

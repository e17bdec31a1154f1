# The stage fails on an illegal placement, an unconnected supply pin, an
# unrouted net or any router violation. The router's check reports the LEF's
# density rules for M5 and Pad, which are for fill, as errors.
check_run -allow {DRT-9890}
check_run {placement power_grid routed route_violations}

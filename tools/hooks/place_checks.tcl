# The stage fails on an illegal placement, an unconnected supply pin, an
# unclocked register or an unconstrained endpoint. Setup and hold are left to
# the reports until the clock tree is built.
check_run {placement power_grid clocked timed}

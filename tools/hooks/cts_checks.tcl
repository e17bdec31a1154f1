# The stage fails on an illegal placement, an unconnected supply pin, an
# unclocked register, an unconstrained endpoint, a setup or hold miss on the
# placement's wires, or a broken slew, load or fanout limit.
check_run {placement power_grid clocked timed setup hold limits}

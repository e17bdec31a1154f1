# The stage fails when a supply pin is on no net or the grid is in pieces.
check_run {power_grid}

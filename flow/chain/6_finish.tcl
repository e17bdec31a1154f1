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
run_hook finish_checks
write_finished

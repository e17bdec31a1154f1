source flow/lib.tcl
source flow/chain/config.tcl
open_stage 2_pdn

# SETTINGS
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook place

# FIRST PLACEMENT
buffer_ports
global_placement -timing_driven -routability_driven -density $place_density

# SPARES AND SCAN
source flow/chain/spares.tcl
source flow/chain/scan_stitch.tcl
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement

# RESULTS
estimate_parasitics -placement
report_stage 3_place
report_cells 3_place
run_hook place_checks
save_stage 3_place
write_verilog $build/3_place.v

source flow/top/lib.tcl
open_stage 2_pdn

# SETTINGS
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook place

# FIRST PLACEMENT
buffer_ports
global_placement -timing_driven -routability_driven -density $place_density

# SPARES AND SCAN
source flow/top/spares.tcl
source flow/top/scan.tcl
detailed_placement

# Spare cells stay where they were legalized, or repair moves the spare flops
# toward their scan neighbours and out of reach of their rows.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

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

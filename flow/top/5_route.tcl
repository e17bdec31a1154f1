source flow/top/lib.tcl
set ::clock_tree_built 1
open_stage 4_cts {slow fast}

# SETTINGS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
run_hook route

# CONGESTION
file mkdir $build/reports
run_hook routability

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $build/reports/5_route.overflow.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
# Hold is left to the repair on extracted wires. On these estimates the hold
# repair asked for about 15 buffers an endpoint on paths that the finished
# layout met with tens of picoseconds to spare.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $build/reports/5_route.overflow.rpt
estimate_parasitics -global_routing
report_stage 5_groute

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so the check finds nothing.
check_antennas -report_file $build/reports/5_route.antenna.rpt

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/5_route.drc.rpt

# REPAIR ON EXTRACTED WIRES
# The port delays count from the register nearest the mean arrival, and the
# register is picked by its arrival when the constraints are read. Read at the
# start of the stage, before any wires, the pick differed from sign-off's, and
# the sample inputs that met here missed there by 5.9 ps. They are read again
# on the extracted wires, as sign-off reads them.
extract_parasitics -ext_model_file $rcx_rules -for_timing
read_sdc $sdc
run_hook routed_repair

# PORT BUFFERS
# Sign-off wants a buffer at every port that switches, and repair can take a
# port buffer out like any other. An input that meets logic directly gets a
# buffer back beside its pin, and its nets are routed again.
set block [ord::get_db_block]
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend port_nets $net
            break
        }
    }
}
if {[llength $port_nets]} {
    global_route -start_incremental
    foreach net $port_nets {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
            -location [list $x $y] -buffer_name port_buffer -net_name port_buffer]
        puts "port buffers: [$net getName] buffered again"
    }
    detailed_placement
    foreach net $port_nets {
        foreach iterm [$net getITerms] {
            set other [[[$iterm getInst] findITerm Y] getNet]
            foreach touched [list $net $other] {
                if {[$touched getWire] ne "NULL"} {
                    odb::dbWire_destroy [$touched getWire]
                }
            }
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build/reports/5_route.drc.rpt
    extract_parasitics -ext_model_file $rcx_rules -for_timing
}

# RESULTS
run_hook route_checks
save_stage 5_route
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage 5_route
report_cells 5_route
report_clock_skew > $build/reports/5_route.skew.rpt

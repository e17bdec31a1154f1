# SETTINGS
# The kit script comes first, because its loops reuse the name corner.
source flow/kit.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set block_netlist $::env(FLAT_BLOCK_NETLIST)
set block_spef $::env(FLAT_BLOCK_SPEF)
set sdc $::env(FLAT_SDC)

# LIBRARIES
foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty $lib
}

# NETLISTS
read_verilog $block_netlist
read_verilog $top_netlist
link_design iqc_top

# PARASITICS
# Every copy of the partition takes the partition's own extraction under its instance path.
read_spef $top_spef
set copies 0
foreach instance [get_cells -filter "ref_name == iqc_chain" *] {
    read_spef -path [get_full_name $instance] $block_spef
    incr copies
}
if {$copies != 8} {
    puts "FLAT ERROR $copies partition copies in $top_netlist"
    exit 1
}

# CONSTRAINTS
# The SDC picks its mode from SIGNOFF_MODE. Its port budgets count from the
# register that the top's sign-off picked for each clock, as the top's timing
# views do.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
foreach {clock pin} $::env(FLAT_REFERENCES) {
    if {[llength [get_pins -quiet $pin]] != 1} {
        puts "FLAT ERROR no register pin $pin for $clock"
        exit 1
    }
    set ::port_reference($clock) $pin
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# SLACK
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "FLAT %s %s setup %.1f hold %.1f" $mode $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -violators

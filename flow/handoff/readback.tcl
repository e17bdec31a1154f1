source flow/kit.tcl

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_FOLDER)
set sdc $::env(HANDOFF_SDC)

# LIBRARIES
# The kit's cells of the corner, and the views of the hardened blocks that
# the design holds: the SRAMs in the partition, the partitions in the top.
foreach lib $libs($corner) {
    read_liberty $lib
}
if {$design eq "iqc_top"} {
    read_liberty $::env(HANDOFF_PARTITION)/iqc_chain_$corner.lib
} else {
    foreach lib $macro_libs {
        read_liberty $lib
    }
}

# DESIGN
read_verilog $folder/$design.v
link_design $design
read_spef $folder/$design.spef

# CONSTRAINTS
# Every message of the reader counts as a failure, above all a name that
# matches nothing in the netlist.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]
if {$failed || [string trim $messages] ne ""} {
    puts $messages
    error "readback: $sdc does not read cleanly: $result"
}
set source [open $sdc]
set clocks [regexp -all -line {^create_clock } [read $source]]
close $source
if {$clocks == 0 || [llength [all_clocks]] != $clocks} {
    error "readback: $clocks clocks in $sdc, [llength [all_clocks]] defined"
}
puts "readback: $sdc read without a message, $clocks clocks"

# CHECKS
check_setup -verbose
set input [get_ports {rx_data[0]}]
set output [get_ports {corrected_data[0]}]
foreach delay {max min} {
    report_checks -from $input -path_delay $delay -format end
    report_checks -to $output -path_delay $delay -format end
}
report_worst_slack -max
report_worst_slack -min
puts "readback: done"

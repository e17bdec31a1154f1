source flow/top/lib.tcl
source flow/eco/lib.tcl
set_thread_count $threads

# FINISHED LAYOUT
# The database already holds the partition's abstract, and the timing views
# are those of the partition that PARTITION_VIEWS names.
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $::env(ECO_START)
read_sdc $sdc
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
run_hook route
set block [ord::get_db_block]
set before [cell_snapshot]
global_route -start_incremental

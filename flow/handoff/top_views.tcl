source flow/top/lib.tcl

# Each corner's view is written in a session of its own, as the partition's
# are, with the partitions' views of the same corner.
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# DESIGN
set_thread_count $threads
read_libraries $corner
read_db $build/6_finish.odb

# CONSTRAINTS
# The driving cell at the clock ports would be counted into every arc of the
# model, so the view is written from a copy of the constraints without it.
set source [open $sdc]
set lines [split [read $source] \n]
close $source
set copy [open $views/$design.views.sdc w]
foreach line $lines {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $copy $line
    }
}
close $copy
set ::clock_tree_built 1
read_sdc $views/$design.views.sdc
source $rc_file

# PARASITICS
set_propagated_clock [all_clocks]
read_spef $build/final/$design.spef

# TIMING VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# ABSTRACT
# Every layer in use is closed over the whole top. The pin tracks are opened
# afterwards, as for the partition's copy.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.full.lef
}

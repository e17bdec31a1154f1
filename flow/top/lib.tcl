source flow/lib.tcl
source flow/top/config.tcl

# Each corner reads the partition's view of that corner. The SRAM views stay
# out, because the top holds no SRAM of its own.
proc read_libraries {{corners slow}} {
    global libs layout_dont_use partition_views partition
    set option {}
    if {[llength $corners] > 1} {
        run_hook corners
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set option [list -corner $corner]
        }
        foreach lib [concat $libs($corner) [list $partition_views/${partition}_$corner.lib]] {
            read_liberty {*}$option $lib
        }
    }
    set_dont_use $layout_dont_use
}

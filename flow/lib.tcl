source flow/kit.tcl

# With more than one corner each gets its own libraries. The SRAMs' one view
# serves every corner, and the timer refuses a library name twice, so each
# corner after the first reads a copy under a name of its own.
proc read_libraries {{corners slow}} {
    global libs macro_libs layout_dont_use build
    if {[llength $corners] == 1} {
        foreach lib [concat $libs($corners) $macro_libs] {
            read_liberty $lib
        }
        set_dont_use $layout_dont_use
        return
    }
    run_hook corners
    define_corners {*}$corners
    file mkdir $build/libs
    foreach corner $corners {
        foreach lib $libs($corner) {
            read_liberty -corner $corner $lib
        }
        foreach lib $macro_libs {
            if {$corner ne [lindex $corners 0]} {
                set name [file rootname [file tail $lib]]
                set source [open $lib]
                set text [read $source]
                close $source
                regsub {library\s*\(\s*"?(\w+)"?\s*\)} $text "library (\\1_$corner)" text
                set lib $build/libs/${name}_$corner.lib
                set copy [open $lib w]
                puts -nonewline $copy $text
                close $copy
            }
            read_liberty -corner $corner $lib
        }
    }
    set_dont_use $layout_dont_use
}

proc open_stage {stage {corners slow}} {
    global build sdc rc_file threads
    set_thread_count $threads
    read_libraries $corners
    read_db $build/$stage.odb
    read_sdc $sdc
    source $rc_file
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}

# Tool-specific settings stay with the tool and are sourced here when present.
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return
    }
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "find_macro: $pattern matches [llength $found] macros"
    }
    return [lindex $found 0]
}

proc report_stage {stage} {
    global build
    file mkdir $build/reports
    set out $build/reports/$stage
    report_worst_slack -max > $out.slack.rpt
    report_tns >> $out.slack.rpt
    report_worst_slack -min >> $out.slack.rpt
    report_checks -path_delay max -group_path_count 20 -format end > $out.ends.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out.paths.rpt
    report_design_area
}

proc port_names {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

# Cell counts and area by unit and by threshold flavour, taps, fillers and
# macros apart.
proc report_cells {stage} {
    global build
    set units {}
    set flavours {}
    set area 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match TAPCELL* $name] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set unit top
        regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit
        if {[string match spare_* [$inst getName]]} {
            set unit spares
        }
        dict incr units $unit
        regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour
        dict incr flavours $flavour
        set area [expr {$area + $cell_area}]
        incr count
    }
    set out [open $build/reports/$stage.cells.rpt w]
    puts $out [format "cells %d area %.1f" $count $area]
    dict for {unit number} $units {
        puts $out [format "unit %-16s %6d" $unit $number]
    }
    dict for {flavour number} $flavours {
        puts $out [format "flavour %-4s %6d %5.1f%%" $flavour $number [expr {100.0 * $number / $count}]]
    }
    close $out
}

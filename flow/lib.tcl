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

proc open_netlist {} {
    global threads tech_lef cell_lefs macro_lefs netlist design sdc rc_file
    set_thread_count $threads
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_libraries
    read_verilog $netlist
    link_design $design
    read_sdc $sdc
    source $rc_file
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

# Each threshold flavour has its own implant, so the fillers of every flavour
# are offered and a gap takes the one of its neighbours' flavour.
proc fill_cells {} {
    global flavours fill_masters
    set cells {}
    foreach flavour $flavours {
        foreach master $fill_masters {
            lappend cells ${master}_ASAP7_75t_$flavour
        }
    }
    return $cells
}

# Every plain flop becomes the scan flop of the same drive, under the same name
# and in the same group. The asynchronously cleared reset synchronizer flops
# have no scan twin and stay.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
            continue
        }
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $scan_enable
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        incr swapped
    }
    return $swapped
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

# FINISHED STAGE
# The database, DEF and netlist are written before extraction, which drops
# the router's patches. The layout's own SPEF then times the stage's reports.
# A top reads its SDC again over the SPEF (reread_sdc), since its port
# budgets count from clock arrivals that the extracted wires change.
proc write_finished {{reread_sdc 0}} {
    global build design rcx_rules sdc
    save_stage 6_finish
    set final $build/final
    file mkdir $final
    write_def $final/$design.def
    write_verilog $final/$design.v
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $final/$design.spef
    read_spef $final/$design.spef
    if {$reread_sdc} {
        read_sdc $sdc
    }
    report_stage 6_finish
    report_cells 6_finish
    report_clock_skew > $build/reports/6_finish.skew.rpt
    report_clock_skew -hold >> $build/reports/6_finish.skew.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_finish.limits.rpt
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

# SPARE CELLS
# A group is one of each gate that a metal fix may need and a scan flop, all
# tied off through the group's own tie cell. ASAP7 has no two-input multiplexer,
# so the group's AO22 serves as one, with its select inverted by the group's INV.
set spare_kinds {NAND2x1 NOR2x1 INVx1 AND2x2 OR2x2 OR4x1 NOR4xp25 AOI22x1 OAI22x1 XOR2x1 AO22x1 SDFHx1}
set spare_tie TIELOx1

proc spare_master {kind} {
    return [[ord::get_db] findMaster ${kind}_ASAP7_75t_R]
}

# Returns the number of groups that a share of the cell area asks for, a
# group's width in DBU, its area, and the cell area without taps in um2.
proc spare_budget {share} {
    global spare_kinds spare_tie
    set tie_master [spare_master $spare_tie]
    set group_width [$tie_master getWidth]
    foreach kind $spare_kinds {
        incr group_width [[spare_master $kind] getWidth]
    }
    set group_area [expr {[ord::dbu_to_microns $group_width] * [ord::dbu_to_microns [$tie_master getHeight]]}]

    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isCore] && ![string match TAPCELL* [$master getName]]} {
            set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    set needed [expr {int(ceil($share * $cell_area / $group_area))}]
    return [list $needed $group_width $group_area $cell_area]
}

# A group that falls in a unit's region joins the unit's group, or the
# legalizer would push it out of the region.
proc region_group {block x y} {
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return {}
}

# Places a group at each site, given as its west end on a row in DBU, and
# returns the number of groups.
proc place_spares {sites} {
    global spare_kinds spare_tie
    set block [ord::get_db_block]
    set tie_master [spare_master $spare_tie]
    set scan_enable [$block findNet scan_en]
    set clock [$block findNet core_clk]
    set group 0
    foreach site $sites {
        lassign $site x y
        set unit_group [region_group $block $x $y]
        set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
        set tied [odb::dbNet_create $block spare_${group}_low]
        [$tie findITerm L] connect $tied
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set x [expr {$x + [$tie_master getWidth]}]
        foreach kind $spare_kinds {
            set master [spare_master $kind]
            set inst [odb::dbInst_create $block $master spare_${group}_$kind]
            foreach iterm [$inst getITerms] {
                if {[$iterm isSpecial] || ![$iterm isInputSignal]} {
                    continue
                }
                switch [[$iterm getMTerm] getName] {
                    CLK { $iterm connect $clock }
                    SE { $iterm connect $scan_enable }
                    SI { }
                    default { $iterm connect $tied }
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {$unit_group ne ""} {
                $unit_group addInst $inst
            }
            set x [expr {$x + [$master getWidth]}]
        }
        if {$unit_group ne ""} {
            $unit_group addInst $tie
        }
        incr group
    }
    global_connect

    # Repair may not take the gates out. The flops stay free, because the clock
    # tree builder refuses a flop under dont_touch.
    set_dont_touch [get_cells -filter "ref_name !~ SDFH*" spare_*]
    return $group
}

# The late rising clock arrival at a pin, at the slow corner.
proc late_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    with_output_to_variable text [list report_arrival -scene slow $pin]
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no rising arrival at [get_full_name $pin]"
    }
    return $late
}

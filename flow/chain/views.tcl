source flow/lib.tcl
source flow/chain/config.tcl

# Each corner's view is written in a session of its own, because with several
# corners loaded every view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set views $build/views
file mkdir $views

# DESIGN
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads
foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty $lib
}
read_db $build/$stage.odb

# CONSTRAINTS
# The driving cell at the clock port would be counted into every arc of the
# model, so the view is written from a copy of the SDC without it. A metal
# revision's own constraints (VIEW_SDC) follow the partition's.
set sources [list $sdc]
if {[info exists ::env(VIEW_SDC)]} {
    lappend sources {*}$::env(VIEW_SDC)
}
set copy [open $views/iqc_chain.views.sdc w]
foreach file $sources {
    set source [open $file]
    set lines [split [read $source] \n]
    close $source
    foreach line $lines {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $copy $line
        }
    }
}
close $copy
set ::clock_tree_built [expr {$stage ni {1_floorplan 2_pdn 3_place}}]
read_sdc $views/iqc_chain.views.sdc
source $rc_file

# PARASITICS
# The finished layout has the SPEF of its own extraction. Earlier stages are
# estimated.
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {$stage eq "6_finish"} {
    read_spef $build/final/$design.spef
} elseif {$stage eq "5_route"} {
    extract_parasitics -ext_model_file $rcx_rules -for_timing
} else {
    estimate_parasitics -placement
}

# TIMING VIEW
write_timing_model -library_name iqc_chain_$corner -cell_name iqc_chain $views/iqc_chain_$corner.lib

# ABSTRACT
# Layers M1 to M5 are closed over the whole partition, and M6 everywhere but
# in the bands, which the top's east-west buses take.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
    set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6"} {
            lappend bands [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
    set bands [lsort -real -index 0 $bands]
    if {![llength $bands]} {
        error "no M6 bands in $stage"
    }

    write_abstract_lef -bloat_occupied_layers $views/iqc_chain.full.lef
    set source [open $views/iqc_chain.full.lef]
    set text [read $source]
    close $source

    set closed {}
    set low 0.0
    foreach band $bands {
        lassign $band bottom top
        if {$bottom > $low} {
            lappend closed [format "     RECT  0 %.3f %.3f %.3f ;" $low $width $bottom]
        }
        set low $top
    }
    if {$low < $height} {
        lappend closed [format "     RECT  0 %.3f %.3f %.3f ;" $low $width $height]
    }
    set pattern {(\n    LAYER M6 ;\n)     RECT [^\n]*\n}
    if {![regexp $pattern $text]} {
        error "the abstract has no single M6 obstruction to open"
    }
    regsub $pattern $text "\\1[join $closed \n]\n" text
    set abstract [open $views/iqc_chain.lef w]
    puts -nonewline $abstract $text
    close $abstract
    file delete $views/iqc_chain.full.lef
    puts "abstract: [llength $bands] M6 bands open"
}

source [file join [pwd] flow kit.tcl]

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set_thread_count [setting SYNTH_THREADS 8]
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
set block_libs [setting SYNTH_LIBS {}]
foreach lib [concat $libs(slow) $macro_libs $block_libs] {
    read_liberty $lib
}
set_dont_use $dont_use
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
}

# FLOORPLAN
# A floorplan of an earlier run places the macros and pins for the wire estimate.
set floorplan [setting SYNTH_FLOORPLAN {}]
if {$floorplan ne "" && [file exists $floorplan]} {
    read_def $floorplan
}

# DESIGN
# A hardened partition stays an instance. Every cell of a Liberty view in
# SYNTH_LIBS is taken for one, as is every module in SYNTH_BOXES.
set boxes [setting SYNTH_BOXES {}]
foreach lib $block_libs {
    set view [open $lib]
    lappend boxes {*}[lmap {match cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $view]] {set cell}]
    close $view
}
set boxes [concat {*}[lmap box [lsort -unique $boxes] {list -blackbox $box}]]
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$boxes {*}$::env(SYNTH_RTL)
set keep [setting SYNTH_KEEP {}]
if {[llength $keep]} {
    set_keep_hierarchy {*}$keep
}

# RULES
# Registers keep the names and values of the RTL, so that the scan swap, the
# equivalence check and the sign-off's own register pairing find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort high -stages [file join $out stages]

# RESULTS
report_results > [file join $out results.txt]
report_cell_usage > [file join $out cells.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
report_checks -path_count 20 > [file join $out paths.txt]
write_register_record [file join $out registers.tsv]
write_netlist -flat -paths [file join $out $::env(SYNTH_TOP).v]

# THRESHOLD MIX
# SLVT may make up at most 28% of the cells. Layout repair adds some, so the
# netlist stops here well before that.
set cells [get_cells -hierarchical *]
set slvt [llength [lsearch -all [lmap cell $cells {get_property $cell ref_name}] *_ASAP7_75t_SL]]
set share [expr {100.0 * $slvt / max(1, [llength $cells])}]
set limit 24.0
puts [format "SLVT share: %.1f%% of %d cells" $share [llength $cells]]
if {$share > $limit} {
    error [format "SLVT makes up %.1f%% of the cells, over the %.0f%% that leaves room for layout" $share $limit]
}

source flow/top/lib.tcl

# DESIGN
# The drop is taken at the typical corner, as sign-off takes it.
set_thread_count $threads
read_libraries typical
read_db $build/2_pdn.odb
read_sdc $sdc
source $rc_file

# M8 and M9 carry no resistance in the platform, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PARTITION POWER
# Each partition draws its SRAMs, all active, and an estimate of its logic,
# until its own run gives a figure.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw * 1e-3}]
    }
}

# SOURCES
set source [open $build/bumps.toml]
set net {}
foreach line [split [read $source] \n] {
    if {[regexp {^sources\.(\w+) = } $line -> net]} {
        set points($net) {}
    } elseif {[regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
        lappend points($net) $x $y
    }
}
close $source
foreach net {VDD VSS} volts {0.7 0.0} {
    if {![info exists points($net)] || ![llength $points($net)]} {
        error "no sources for $net in $build/bumps.toml"
    }
    set vsrc [open $build/$net.vsrc w]
    foreach {x y} $points($net) {
        puts $vsrc "$x, $y, $m9_width, $volts"
    }
    close $vsrc
}

# DROP
file mkdir $build/reports
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $build/$net.vsrc -voltage_file $build/reports/$net.voltage.csv
}

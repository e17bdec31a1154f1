if {$::env(HANDOFF_DESIGN) eq "iqc_top"} {
    source flow/top/lib.tcl
} else {
    source flow/lib.tcl
    source flow/chain/config.tcl
    if {[info exists ::env(FLOW_THREADS)]} {
        set threads $::env(FLOW_THREADS)
    }
}
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_SDC)

# DESIGN
set_thread_count $threads
read_libraries $corner
read_db $build/6_finish.odb

# CONSTRAINTS
# The files that sign-off reads, in its order. They are read before the SPEF,
# so that the port loads are in place when it is read, and again after it, as
# sign-off reads them, because the register that the port delays count from
# is picked by its clock arrival on the wires.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
foreach file $::env(HANDOFF_CONSTRAINTS) {
    read_sdc $file
}
source $rc_file
read_spef $build/final/$design.spef
foreach file $::env(HANDOFF_CONSTRAINTS) {
    read_sdc $file
}
write_sdc $out.raw

# CLOCK ARRIVALS
# Early and late arrival of the rising clock at a register's clock pin.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
    if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
        error "handoff: no rising clock arrival at $pin"
    }
    return [list $clock $early $late]
}

# PORT DELAYS
# A delay that counts from a register inside the block becomes a number
# against the clock edge at the block's own clock port. The register's
# arrival is taken midway between early and late, as the mean arrival that
# the budgets count from is. Sign-off credits the clock path that the
# register shares with the port register at the other end, which a number
# cannot carry, and the early or late arrival without that credit would
# charge the whole derate of the latency to each port.
set source [open $out.raw]
set text [string map [list "\\\n" ""] [read $source]]
close $source
set references {}
set lines {}
foreach line [split $text \n] {
    if {![regexp {^(set_(input|output)_delay) ([-\d.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
            $line -> command direction value before pin after]} {
        if {[string match *-reference_pin* $line]} {
            error "handoff: cannot resolve the reference pin in: $line"
        }
        lappend lines $line
        continue
    }
    if {[string match *-clock_fall* $line]} {
        error "handoff: a falling clock edge is not handled: $line"
    }
    if {![dict exists $references $pin]} {
        dict set references $pin [clock_arrival $pin]
    }
    lassign [dict get $references $pin] clock early late
    set middle [expr {($early + $late) / 2.0}]
    set shift [expr {$direction eq "input" ? $middle : -$middle}]
    lappend lines [format "%s %.4f %s%s" $command [expr {$value + $shift}] $before $after]
}

# LATENCY
# The arrivals stand at the head of the file, because the Liberty view of the
# same corner carries them in its arcs and no latency command may add them
# again.
set head [list \
    "# $design, $mode mode, $corner corner; times in ps" \
    "#" \
    "# Port delays count from the clock edge at the input of the clock port's" \
    "# driving cell and include the clock's arrival at the register below," \
    "# midway between its early and late arrival." \
    "# The Liberty view of the same corner carries the part of that arrival" \
    "# after the clock pin in its arcs, so no clock latency is set here." \
    "#" \
    [format "# %-10s %-9s %9s %9s %9s %9s  %s" clock corner early late midway mean register]]
dict for {pin arrival} $references {
    lassign $arrival clock early late
    lappend head [format "# %-10s %-9s %9.2f %9.2f %9.2f %9.2f  %s" $clock $corner $early $late \
        [expr {($early + $late) / 2.0}] [mean_clock_arrival $clock] $pin]
}
if {![dict size $references]} {
    error "handoff: no port delay counts from a register in $mode mode"
}
set sdc_file [open $out w]
puts $sdc_file [join [concat $head $lines] \n]
close $sdc_file
file delete $out.raw
puts "handoff: $out, [dict size $references] reference registers resolved"

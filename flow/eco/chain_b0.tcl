source flow/lib.tcl
source flow/chain/config.tcl
source flow/eco/lib.tcl
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

# A0 LAYOUT
# The A0 extraction times the inputs of each enable's AND tree, one of which
# the floor test will gate.
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $::env(ECO_START)
read_sdc $sdc
read_sdc constraints/iqc_chain_b0.sdc
source $rc_file
read_spef $::env(ECO_SPEF)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
run_hook route
set block [ord::get_db_block]
set before [cell_snapshot]

# FLOOR
# The floor is the localparam that the B0 patch gives the ratio lane.
set source [open $::env(ECO_PATCH)]
set patch [read $source]
close $source
if {![regexp {\n\+[^\n]*localparam[^\n]*NORM_FLOOR\s*=\s*([^;\n]+);} $patch -> literal]} {
    error "eco: $::env(ECO_PATCH) sets no NORM_FLOOR"
}
set literal [string map {_ {}} [string trim $literal]]
if {[regexp {^\d*'([dDbBhH])([0-9a-fA-F]+)$} $literal -> base digits]} {
    set floor [scan $digits [dict get {d %d D %d b %b B %b h %x H %x} $base]]
} elseif {[string is integer -strict $literal]} {
    set floor $literal
} else {
    error "eco: cannot read NORM_FLOOR = $literal"
}

# LANES
set lanes {}
set lane_count [register_count {u_ratio.g_lane\[%d\].u_lane.norm_shift\[0\]$_*}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    lappend lanes $lane
}
if {![llength $lanes]} {
    error "eco: found no norm_shift register of a lane"
}
set width [register_count {u_ratio.g_lane\[0\].u_lane.norm_shift\[%d\]$_*}]
if {$floor <= 0 || $floor >= (1 << $width)} {
    error "eco: a floor of $floor leaves the comparison with $width bits constant"
}
puts "eco: NORM_FLOOR $floor, lanes $lanes, norm_shift of $width bits"

# The scan flops have QN only, so the RTL's net norm_shift[i], which synthesis
# keeps, is an inverter's output. The inversions back to the flop are counted
# to be sure that it carries the register's value. The layout's repair may
# still fold that inverter into a load, and the net is then made anew from QN
# through a spare inverter under its RTL name.
proc norm_shift_net {prefix bit} {
    set name "$prefix.norm_shift\[$bit\]"
    set flop [register_flop "[glob_quote $name]\$_*"]
    set output [[$flop findITerm QN] getNet]
    set net [[ord::get_db_block] findNet [db_name $name]]
    if {$net eq "NULL"} {
        set inverter [take_spare INVx1 [list [net_source_xy $output]] $name]
        set net [new_net $name]
        wire_spare $inverter [dict create A $output] Y $net
        trace_record $output $flop QN
        incr ::gates
        return $net
    }
    set inverted 0
    set trace $net
    while {$trace ne $output} {
        set driver [driver_of $trace]
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName] -> kind]} {
            error "eco: $name does not come from [$flop getName] through buffers and inverters"
        }
        if {$kind eq "INV"} {
            set inverted [expr {!$inverted}]
        }
        set trace [[[$driver getInst] findITerm A] getNet]
    }
    if {!$inverted} {
        error "eco: $name carries the complement of its register"
    }
    return $net
}

proc slack_at {iterm} {
    set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
    return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

# GATING POINT
# The enable comes from a tree of AND gates over the lane's slot, valid,
# special and gain-mode flops. The floor enters at the input of that tree
# with the most A0 slack, through one AND2, where every gate between it and
# the enable is an AND that feeds nothing else. The slacks are read before any
# edit. An AND2 before the kept enable itself, which reaches the sums with
# 28 to 30 ps of A0 slack, missed setup by 3.6 ps at sign-off.
proc is_and {inst} {
    return [regexp {^AND[2-5]x} [[$inst getMaster] getName]]
}

proc and_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lappend pins $iterm
        set net [$iterm getNet]
        set driver [driver_of $net]
        if {$driver ne "" && [llength [loads_of $net]] == 1 && [is_and [$driver getInst]]} {
            lappend pins {*}[and_inputs [$driver getInst]]
        }
    }
    return $pins
}

foreach lane $lanes {
    set prefix "u_ratio.g_lane\[$lane\].u_lane"
    set count [$block findNet [db_name $prefix.count_enable]]
    if {$count ne "NULL" && [llength [loads_of $count]]} {
        error "eco: lane $lane has a count_enable net of its own"
    }
    set driver [driver_of [find_net $prefix.accumulate_enable]]
    if {$driver eq "" || ![is_and [$driver getInst]]} {
        error "eco: lane $lane's enable has no AND driver"
    }
    set best {}
    foreach pin [and_inputs [$driver getInst]] {
        set slack [slack_at $pin]
        if {![llength $best] || $slack > [lindex $best 1]} {
            set best [list $pin $slack]
        }
    }
    set gating($lane) [lindex $best 0]
    puts [format "eco: lane %d gates %s/%s, %.1f ps of A0 slack" $lane [[$gating($lane) getInst] getName] \
        [[$gating($lane) getMTerm] getName] [lindex $best 1]]
}

# COMPARATOR
# The test x < floor is the complement of x >= floor, which is built from the
# lowest set bit j of the floor up: x[j] there, then x[i] & lower at each
# higher bit i where the floor has a one and x[i] | lower where it has a zero,
# lower being the comparison of the bits below i. The last step takes NAND2 or
# NOR2, which gives the test itself, and a floor of one bit takes an inverter.
proc floor_test {prefix floor low high} {
    set compare [norm_shift_net $prefix $low]
    if {$low == $high} {
        set name "$prefix.above_floor"
        set gate [take_spare INVx1 [list [net_source_xy $compare]] $name]
        set net [new_net $name]
        wire_spare $gate [dict create A $compare] Y $net
        incr ::gates
        return $net
    }
    for {set bit [expr {$low + 1}]} {$bit <= $high} {incr bit} {
        set one [expr {($floor >> $bit) & 1}]
        set last [expr {$bit == $high}]
        set kind [lindex {{OR2x2 NOR2x1} {AND2x2 NAND2x1}} $one $last]
        set name [expr {$last ? "$prefix.above_floor" : "$prefix.above_floor_${bit}_n"}]
        set input [norm_shift_net $prefix $bit]
        set gate [take_spare $kind [list [net_source_xy $input] [net_source_xy $compare]] $name]
        set net [new_net $name]
        wire_spare $gate [dict create A $input B $compare] Y $net
        set compare $net
        incr ::gates
    }
    return $compare
}

# REWIRING
# Each lane's floor test and an AND2 of it with the gating point's net, which
# then drives the gating point. Synthesis merges count_enable, the same
# function, into the enable; a netlist that keeps it apart would need a gate
# for it too. The gating point's net is a traced one.
global_route -start_incremental
set gates 0
set lowest 0
while {!(($floor >> $lowest) & 1)} {
    incr lowest
}
foreach lane $lanes {
    set prefix "u_ratio.g_lane\[$lane\].u_lane"
    set above [floor_test $prefix $floor $lowest [expr {$width - 1}]]
    set pin $gating($lane)
    set source [$pin getNet]
    set name "$prefix.accumulate_floor"
    set gate [take_spare AND2x2 [list [net_source_xy $source] [iterm_xy $pin]] $name]
    set gated [new_net $name]
    move_pin $pin $gated
    wire_spare $gate [dict create A $source B $above] Y $gated
    trace_record $source [$pin getInst] [[$pin getMTerm] getName]
    incr gates
}

# The specification allows the change 20 gates over all lanes.
set gate_limit 20
if {$gates > $gate_limit} {
    error "eco: $gates gates, over the $gate_limit that the change may take"
}
puts "eco: $gates spare gates in groups [lsort -integer -unique [lmap inst $::eco_used {spare_group $inst}]]"

# ROUTE
route_eco $before

# RESULTS
run_hook route_checks
write_finished

source flow/lib.tcl
source flow/chain/config.tcl
source flow/eco/lib.tcl
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

# A0 LAYOUT
# The A0 extraction times the loads, so that the most critical ones can be
# given a gate of their own.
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
foreach net [$block getNets] {
    if {[regexp {^u_ratio\.g_lane\\\[(\d+)\\\]\.u_lane\.accumulate_enable$} [$net getName] -> lane]} {
        lappend lanes $lane
    }
}
set lanes [lsort -integer $lanes]
set width 0
while {[$block findInst [db_name "u_ratio.g_lane\[[lindex $lanes 0]\].u_lane.norm_shift\[$width\]\$_DFF_P_"]] ne "NULL"} {
    incr width
}
if {![llength $lanes] || !$width} {
    error "eco: found [llength $lanes] lanes and $width bits of norm_shift"
}
if {$floor <= 0 || $floor >= (1 << $width)} {
    error "eco: a floor of $floor leaves the comparison with $width bits constant"
}
puts "eco: NORM_FLOOR $floor, lanes $lanes, norm_shift of $width bits"

# The scan flops have QN only. The netlist tells whether QN is the register's
# complement: the RTL's net norm_shift[i] is then an inverter's output. Returns
# the net of x[i] (polarity 1) or !x[i] (polarity 0), from a spare inverter
# where the netlist has no such net.
proc norm_shift_bit {prefix bit polarity} {
    set flop [find_inst "$prefix.norm_shift\[$bit\]\$_DFF_P_"]
    set output [[$flop findITerm QN] getNet]
    set named [find_net "$prefix.norm_shift\[$bit\]"]
    set driver [driver_of $named]
    if {$output eq $named} {
        set inverted 0
    } elseif {$driver ne "" && [string match INV* [[[$driver getInst] getMaster] getName]] \
            && [[[$driver getInst] findITerm A] getNet] eq $output} {
        set inverted 1
    } else {
        error "eco: the polarity of [$flop getName] at QN is not clear from the netlist"
    }
    if {$polarity} {
        return $named
    }
    if {$inverted} {
        return $output
    }
    set name "$prefix.norm_shift_n\[$bit\]"
    set net [[ord::get_db_block] findNet [db_name $name]]
    if {$net eq "NULL"} {
        set inverter [take_spare INVx1 [list [net_source_xy $output]] $name]
        set net [new_net $name]
        wire_spare $inverter [dict create A $output] Y $net
        incr ::gates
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
# edit.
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
    set enable [find_net "u_ratio.g_lane\[$lane\].u_lane.accumulate_enable"]
    set driver [driver_of $enable]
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
# With n[i] = !x[i], the test x < floor over bits j to k is n[j] at the lowest
# set bit j of the floor, then n[i] | lower at each higher bit i where the
# floor has a one and n[i] & lower where it has a zero, lower being the test
# over the bits below i. Each step is one NAND2 or NOR2, which flips the
# polarity, so the chain starts from x[j] or n[j] as the polarity asked for at
# bit k requires.
proc floor_chain {prefix floor low high positive} {
    set steps [expr {$high - $low}]
    set positive [expr {$steps % 2 ? !$positive : $positive}]
    set compare [norm_shift_bit $prefix $low [expr {!$positive}]]
    for {set bit [expr {$low + 1}]} {$bit <= $high} {incr bit} {
        set one [expr {($floor >> $bit) & 1}]
        set kind [expr {$one == $positive ? "NOR2x1" : "NAND2x1"}]
        set input [norm_shift_bit $prefix $bit [expr {!$positive}]]
        if {$positive} {
            set name "$prefix.above_floor_${bit}_n"
        } elseif {$bit == $high} {
            set name "$prefix.above_floor"
        } else {
            set name "$prefix.above_floor_$bit"
        }
        set gate [take_spare $kind [list [net_source_xy $input] [net_source_xy $compare]] $name]
        set net [new_net $name]
        wire_spare $gate [dict create A $input B $compare] Y $net
        set compare $net
        set positive [expr {!$positive}]
        incr ::gates
    }
    return $compare
}

# REWIRING
# Each lane's floor test and an AND2 of it with the gating point's net, which
# then drives the gating point.
global_route -start_incremental
set gates 0
set lowest 0
while {!(($floor >> $lowest) & 1)} {
    incr lowest
}
foreach lane $lanes {
    set prefix "u_ratio.g_lane\[$lane\].u_lane"
    set above [floor_chain $prefix $floor $lowest [expr {$width - 1}] 1]
    set pin $gating($lane)
    set source [$pin getNet]
    set name "$prefix.accumulate_floor"
    set gate [take_spare AND2x2 [list [net_source_xy $source] [iterm_xy $pin]] $name]
    set gated [new_net $name]
    $pin disconnect
    $pin connect $gated
    touch $source
    wire_spare $gate [dict create A $source B $above] Y $gated
    incr gates
}

# The specification allows the change 20 gates over all lanes.
set gate_limit 20
if {$gates > $gate_limit} {
    error "eco: $gates gates, over the $gate_limit that the change may take"
}
puts "eco: $gates spare gates in groups [lsort -integer -unique [lmap inst $::eco_used {spare_group $inst}]]"

# ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
file mkdir $build/reports
reroute $bottom_layer $top_layer $build/reports/eco.drc.rpt
compare_cells $before [cell_snapshot]

# SUPPLY
global_connect

# RESULTS
# As in the fill stage, the database and DEF are written before extraction.
run_hook route_checks
save_stage 6_finish
set final $build/final
file mkdir $final
write_def $final/$design.def
write_verilog $final/$design.v

# PARASITICS
extract_parasitics -ext_model_file $rcx_rules
write_spef $final/$design.spef
read_spef $final/$design.spef
report_stage 6_finish
report_cells 6_finish
report_clock_skew > $build/reports/6_finish.skew.rpt
report_clock_skew -hold >> $build/reports/6_finish.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_finish.limits.rpt

# NAMES
# Names in the database escape the brackets of the RTL's names.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet [db_name $name]]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet [db_name $name]] ne "NULL"} {
        error "eco: net $name exists already"
    }
    set net [odb::dbNet_create $block [db_name $name]]
    $net setSigType SIGNAL
    return $net
}

# A name as a pattern of string match that matches the name alone.
proc glob_quote {name} {
    return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# REGISTERS
# Synthesis keeps the RTL's register names, with a suffix of its own after a
# dollar sign. A scan flop has QN only, which holds the register's complement.
proc register_flop {pattern} {
    if {![info exists ::eco_flops]} {
        set ::eco_flops [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst findITerm QN] ne "NULL"} {
                dict set ::eco_flops [string map {\\ {}} [$inst getName]] $inst
            }
        }
    }
    set found [dict values [dict filter $::eco_flops key $pattern]]
    if {[llength $found] != 1} {
        error "eco: $pattern matches [llength $found] flops"
    }
    return [lindex $found 0]
}

proc register_count {pattern} {
    set count 0
    while {![catch {register_flop [format $pattern $count]}]} {
        incr count
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# CARRIED VALUES
# Buffers and inverters carry a value or its complement across the die. Of the
# nets that carry the polarity asked for from the start net, whose own
# polarity is given, the one with a pin nearest the given point is returned,
# or nothing. A start net on a port is never returned, so that a new load
# lands behind the port's buffer.
proc carried_net {start start_polarity polarity point} {
    set pending [list [list $start $start_polarity]]
    set best {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net carries
        set pending [lrange $pending 1 end]
        if {$carries == $polarity && ![llength [$net getBTerms]]} {
            lassign [tap_xy $net $point] x y
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {![llength $best] || $distance < [lindex $best 1]} {
                set best [list $net $distance]
            }
        }
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] $carries]
            } elseif {[string match INV* $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {!$carries}]]
            }
        }
    }
    return [lindex $best 0]
}

# A register's value (polarity 1) or complement (0) near a point, from its
# QN. Where the netlist has no net of that polarity, a spare inverter gives it
# under the given name. The nets are traced ones, recorded with the pin of the
# register whose value or complement they carry.
proc register_net {pattern polarity point name} {
    set flop [register_flop $pattern]
    set complement [[$flop findITerm QN] getNet]
    set net [carried_net $complement 0 $polarity $point]
    if {$net ne ""} {
        trace_record $net $flop [expr {$polarity ? "Q" : "QN"}]
        return $net
    }
    set inverter [take_spare INVx1 [list [tap_xy $complement $point] $point] $name]
    set net [new_net $name]
    wire_spare $inverter [dict create A $complement] Y $net
    trace_record $complement $flop QN
    incr ::gates
    return $net
}

# TRACED NETS
# Nets that an ECO reaches through a register or gate rather than by an RTL
# name have names that synthesis or the layout gave. Each one goes into the
# ECO's record, one line each: its name, and the cell and pin that it belongs
# to.
set ::eco_traced {}

proc trace_record {net inst pin} {
    lappend ::eco_traced [lmap name [list [$net getName] [$inst getName] $pin] {string map {\\ {}} $name}]
}

# The M1 shapes of a net's routing: the M1 pads of its V1 vias and its M1
# wires, as the router left them.
proc m1_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M1"} {
                lappend shapes [list [$via getName] [$shape xMin] [$shape yMin]]
            }
        } elseif {[[$shape getTechLayer] getName] eq "M1"} {
            lappend shapes [list M1 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# The M1 shapes of every routed net, by name.
proc all_shapes {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set found [string map {\\ {}} [$net getName]] [m1_shapes $net]
    }
    return $found
}

proc shape_set {shapes} {
    set found [dict create]
    dict for {net list} $shapes {
        foreach shape $list {
            dict set found $shape 1
        }
    }
    return $found
}

# A net changed where one of its M1 shapes is new to the layer or gone from
# it. A new connection to a spare input can land its V1 via exactly on the pad
# that the spare's tie net leaves, and such a net keeps the layer as it was.
proc m1_changed {name before_set after_set} {
    foreach shape [dict get $::eco_after $name] {
        if {![dict exists $before_set $shape]} {
            return 1
        }
    }
    foreach shape [dict get $::eco_before $name] {
        if {![dict exists $after_set $shape]} {
            return 1
        }
    }
    return 0
}

# The record lists the traced nets whose M1 shapes changed, and the nets that
# the router moved to make way, which the ECO did not touch and whose names
# the layout gave.
proc write_traced {file} {
    set before_set [shape_set $::eco_before]
    set after_set [shape_set $::eco_after]
    set touched [lmap net $::eco_touched {string map {\\ {}} [$net getName]}]
    set record [open $file w]
    foreach entry [lsort -unique $::eco_traced] {
        set name [lindex $entry 0]
        if {![dict exists $::eco_before $name] || ![dict exists $::eco_after $name]} {
            error "eco: the traced net $name was not rerouted"
        }
        if {[m1_changed $name $before_set $after_set]} {
            puts $record [join $entry \t]
        } else {
            puts "eco: $name keeps its M1 shapes and stays out of the record"
        }
    }
    set moved 0
    dict for {name shapes} $::eco_before {
        if {$name in $touched || ![dict exists $::eco_after $name]} {
            continue
        }
        if {[m1_changed $name $before_set $after_set]} {
            puts $record [join [list $name - moved] \t]
            puts "eco: the router moved $name"
            incr moved
        }
    }
    close $record
    puts "eco: $moved nets moved by the router"
}

# PLACES
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc net_source_xy {net} {
    set driver [driver_of $net]
    if {$driver ne ""} {
        return [iterm_xy $driver]
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
        error "eco: net [$net getName] has no driver"
    }
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The pin of a net nearest a point, where a new load taps it.
proc tap_xy {net point} {
    lassign $point x y
    set best {}
    foreach iterm [$net getITerms] {
        lassign [iterm_xy $iterm] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $pin_x $pin_y]
        }
    }
    if {![llength $best]} {
        return [net_source_xy $net]
    }
    return [lrange $best 1 2]
}

# SPARE CELLS
# A spare gate is free while its output is open and every input is on its
# group's tie net. A spare flop is free while its D input is tied.
set ::eco_touched {}
set ::eco_used {}

proc touch {net} {
    if {[lsearch -exact $::eco_touched $net] < 0} {
        lappend ::eco_touched $net
    }
}

proc spare_is_free {inst} {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && ![string match SDFH* [[$inst getMaster] getName]]} {
                return 0
            }
        } elseif {$pin ni {CLK SE SI}} {
            if {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
                return 0
            }
        }
    }
    return 1
}

# Free spares of a kind as {instance distance} by distance from the mean of
# the given points (DBU), nearest first.
proc spare_candidates {kind points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / double([llength $points])}]
        set y [expr {$y + [lindex $point 1] / double([llength $points])}]
    }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^spare_\\d+_${kind}\$" [$inst getName]] || [lsearch -exact $::eco_used $inst] >= 0 || ![spare_is_free $inst]} {
            continue
        }
        lassign [spare_xy $inst] spare_x spare_y
        lappend found [list $inst [expr {abs($spare_x - $x) + abs($spare_y - $y)}]]
    }
    return [lsort -real -index 1 $found]
}

proc use_spare {inst distance purpose} {
    lappend ::eco_used $inst
    puts [format "eco: %-22s %-44s %.1f um from its nets' pins" [$inst getName] $purpose [ord::dbu_to_microns [expr {round($distance)}]]]
    return $inst
}

proc take_spare {kind points purpose} {
    set nearest [lindex [spare_candidates $kind $points] 0]
    if {![llength $nearest]} {
        error "eco: no free spare $kind left for $purpose"
    }
    return [use_spare {*}$nearest $purpose]
}

# Moves the named inputs of a spare off their tie net onto the given nets,
# and its output, if named, onto a net. Spare gates are dont_touch, which
# also bars their pins from new nets, so the flag is lifted for the edit.
proc wire_spare {inst inputs output_pin output} {
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    dict for {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie ne "NULL"} {
            touch $tie
            $iterm disconnect
        }
        $iterm connect $net
        touch $net
    }
    if {$output_pin ne ""} {
        set iterm [$inst findITerm $output_pin]
        if {[$iterm getNet] ne "NULL"} {
            touch [$iterm getNet]
            $iterm disconnect
        }
        $iterm connect $output
        touch $output
    }
    $inst setDoNotTouch $keep
}

# Moves a cell's input onto another net. Cells and nets may be dont_touch,
# which bars the edit, so the flags are lifted for it.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set keep_old [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $keep_old
        touch $old
    }
    $iterm connect $net
    touch $net
    $inst setDoNotTouch $keep
}

proc spare_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_group {inst} {
    regexp {^spare_(\d+)_} [$inst getName] -> group
    return $group
}

# FROZEN CELLS
# Every instance with its master, place, orientation and status, fill included.
proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

proc compare_cells {before after} {
    set changed {}
    dict for {name cell} $before {
        if {![dict exists $after $name]} {
            lappend changed "$name removed"
        } elseif {[dict get $after $name] ne $cell} {
            lappend changed "$name was $cell, is [dict get $after $name]"
        }
    }
    dict for {name cell} $after {
        if {![dict exists $before $name]} {
            lappend changed "$name added"
        }
    }
    if {[llength $changed]} {
        error "eco: [llength $changed] cells changed, first [lrange $changed 0 4]"
    }
    puts "eco: [dict size $after] cells, none added, removed, moved or resized"
}

# REROUTE
# Every touched net loses its wires, and the incremental global route gives
# it new guides. The detailed router keeps every other wire where it can.
# Antenna cures may only bridge in metal, since a diode or buffer would be a
# new cell.
proc reroute {bottom_layer top_layer drc_report} {
    set ::eco_before [all_shapes]
    foreach net $::eco_touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -verbose
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -bridge_antennas -output_drc $drc_report
    if {![file exists $drc_report] || [file size $drc_report] > 0} {
        error "eco: the router left violations or no report, see $drc_report"
    }
    set ::eco_after [all_shapes]
    puts "eco: [llength $::eco_touched] nets rerouted"
}

# An ECO's route on its signal layers, the check that no cell changed since
# the snapshot before, the record of traced nets, and the supply pins.
proc route_eco {before} {
    global build signal_layers
    lassign [split $signal_layers -] bottom_layer top_layer
    file mkdir $build/reports
    reroute $bottom_layer $top_layer $build/reports/eco.drc.rpt
    compare_cells $before [cell_snapshot]
    write_traced $build/reports/eco.traced
    global_connect
}

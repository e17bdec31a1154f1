source flow/lib.tcl
source flow/chain/config.tcl
open_stage 3_place {slow fast}

# SETTINGS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
run_hook cts

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops that read them. Their clock pins come off for the
# build and are driven afterwards from the register tree of their own clock.
set block [ord::get_db_block]
set ram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm $ram_clock_pin]
        dict set ram_clocks [$inst getName] [[$pin getNet] getName]
        $pin disconnect
    }
}

# TREE
clock_tree_synthesis -max_skew $max_skew -max_slew $clock_slew
report_cts -out_file $build/reports/4_cts.tree.rpt

# SRAM CLOCK BUFFERS
# A leaf is a net of the tree that reaches a register's clock pin.
proc clock_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set reaches_register 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[$master isSequential]} {
                set reaches_register 1
            }
        }
        if {$reaches_register} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock net [$net getName] has no driver"
}

# Each SRAM gets a buffer of its own beside its clock pin, a copy of the
# nearest leaf buffer that switches with the bulk of its tree, on that
# buffer's input. Hung on the leaf itself, the 25 fF pin and its wire took
# the leaf's flops to 80 ps of slew. Leaves that serve the clock gates come
# early and are passed over.
estimate_parasitics -placement
dict for {name net_name} $ram_clocks {
    set pin [[$block findInst $name] findITerm $ram_clock_pin]
    lassign [$pin getAvgXY] found pin_x pin_y
    set leaves {}
    foreach leaf [clock_leaves [$block findNet $net_name]] {
        set driver [leaf_driver $leaf]
        lassign [$driver getAvgXY] found x y
        lappend leaves [list $leaf [late_arrival $driver] [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
    if {![llength $leaves]} {
        error "no leaf of $net_name for $name"
    }
    set median [lindex [lsort -real -index 1 $leaves] [expr {[llength $leaves] / 2}] 1]
    set best {}
    foreach leaf $leaves {
        lassign $leaf net arrival distance
        if {abs($arrival - $median) <= $ram_leaf_window && (![llength $best] || $distance < [lindex $best 2])} {
            set best $leaf
        }
    }
    lassign $best net arrival distance
    set leaf_buffer [[leaf_driver $net] getInst]
    regsub {\..*} $name {} ram
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${ram}_clock_buffer]
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    set ram_net [odb::dbNet_create $block ${ram}_clock]
    $ram_net setSigType CLOCK
    [$buffer findITerm Y] connect $ram_net
    $pin connect $ram_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s beside %s of %s, whose driver is %.1f um away at %.1f ps against a median of %.1f ps" \
        $name [$net getName] $net_name [ord::dbu_to_microns $distance] $arrival $median]
}
global_connect
detailed_placement

# PORT BUDGETS
# Read again with the tree built, so that the port delays count from the
# registers' mean arrival.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_clock_skew > $build/reports/4_cts.skew.rpt

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# A hold buffer in front of the SRAM write data can drive up to nine 5 fF
# pins, which breaks the slew limit at the slow corner.
repair_design
detailed_placement
check_placement

# RESULTS
estimate_parasitics -placement
report_stage 4_cts
report_cells 4_cts
report_clock_skew >> $build/reports/4_cts.skew.rpt
run_hook cts_checks
save_stage 4_cts

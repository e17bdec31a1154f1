# SCAN DOMAINS
# Each scan flop is traced back through clock gates and buffers to its clock
# port. The top's chains are one clock's each, and the core clock's flops are
# shared out between its chains.
set block [ord::get_db_block]

proc clock_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return {}
        }
    }
    return {}
}

foreach {chain clock} $scan_chains {
    dict lappend chains_of $clock $chain
    set flops($clock) {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![info exists flops($clock)]} {
        error "scan flop [$inst getName] is clocked by '$clock'"
    }
    lassign [$inst getLocation] x y
    lappend flops($clock) [list $inst $x $y]
}

# CHAIN ORDER
# Flops run in bands across the die, south to north in one band and back in the
# next, and each clock's run is cut into its chains of equal length. No chain
# may end on a synchronizer's first stage.
set band [um 20.0]

proc new_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

dict for {clock chains} $chains_of {
    set keyed {}
    foreach flop $flops($clock) {
        lassign $flop inst x y
        set column [expr {$x / $band}]
        lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
    set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
    set per_chain [expr {([llength $order] + [llength $chains] - 1) / [llength $chains]}]

    foreach chain $chains {
        set members [lrange $order 0 [expr {$per_chain - 1}]]
        set order [lrange $order $per_chain end]
        if {[string match *.meta* [[lindex $members end] getName]]} {
            set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
        }

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [new_net $block scan_in_$chain]
            $scan_in connect $previous
        }
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [new_net $block scan_link_[$inst getId]]
                $output connect $previous
            }
        }

        # The RTL ties the scan output low. The port gets a net of its own,
        # driven by a buffer at the pin from the last flop, and the tie goes if
        # nothing else reads it.
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$scan_out getNet]
        if {$tied ne "NULL"} {
            $scan_out disconnect
            if {![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
                set tie [[lindex [$tied getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tied
            }
        }
        set port_net [new_net $block scan_out_$chain]
        $scan_out connect $port_net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        set pin [$scan_out getBBox]
        $buffer setLocation [$pin xMax] [$pin yMin]
        $buffer setPlacementStatus PLACED
        global_connect
        puts "scan chain $chain on $clock: [llength $members] flops"
    }
}

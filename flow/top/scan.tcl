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
# Every chain starts and ends at the west edge, so each one runs east and comes
# back. With two chains on a clock, the first runs east through the south strip
# and back through the lower part of the spine, the second east through the
# upper part of the spine and back through the north strip, and the spine is
# split where the two come out equal. A lone chain runs in bands across the die,
# south to north in one band and back in the next. Spine runs go in bands too.
# No chain may end on a synchronizer's first stage.
set band [um 20.0]
set spine_low [[[$block findInst u_chain0] getBBox] yMax]
set spine_high [[[$block findInst u_chain4] getBBox] yMin]

proc new_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc by_bands {flops band direction} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {$direction * ($x / $band)}]
        lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
    return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}

proc by_x {flops direction} {
    set keyed [lmap flop $flops {list [lindex $flop 0] [expr {$direction * [lindex $flop 1]}]}]
    return [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
}

dict for {clock chains} $chains_of {
    if {[llength $chains] == 2} {
        set below {}
        set spine {}
        set above {}
        foreach flop $flops($clock) {
            set y [lindex $flop 2]
            if {$y < $spine_low} {
                lappend below $flop
            } elseif {$y >= $spine_high} {
                lappend above $flop
            } else {
                lappend spine $flop
            }
        }
        set spine [lsort -integer -index 2 $spine]
        set lower [expr {max(0, min([llength $spine], ([llength $flops($clock)] + 1) / 2 - [llength $below]))}]
        set orders [list \
            [concat [by_x $below 1] [by_bands [lrange $spine 0 [expr {$lower - 1}]] $band -1]] \
            [concat [by_bands [lrange $spine $lower end] $band 1] [by_x $above -1]]]
    } else {
        set order [by_bands $flops($clock) $band 1]
        set per_chain [expr {([llength $order] + [llength $chains] - 1) / [llength $chains]}]
        set orders {}
        foreach chain $chains {
            lappend orders [lrange $order 0 [expr {$per_chain - 1}]]
            set order [lrange $order $per_chain end]
        }
    }

    foreach chain $chains members $orders {
        if {[string match *.meta* [[lindex $members end] getName]]} {
            set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
        }

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [new_net $block scan_in_$chain]
            $scan_in connect $previous
        }
        # A new link takes the name of the flop that drives it, which holds
        # through a rebuild, so that a metal fix can list the link by name.
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [new_net $block scan_link_[$inst getName]]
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

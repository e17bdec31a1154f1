set block [ord::get_db_block]

proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc drives {net target} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {$inst eq $target} {
            return 1
        }
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [drives [[$inst findITerm Y] getNet] $target]} {
            return 1
        }
    }
    return 0
}

# CHAINS
# Each chain is traced from its scan input through the SI pins to the buffer
# that drives its scan output.
set relinked 0
foreach {chain clock} $scan_chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set start $net
    set members {}
    while 1 {
        set next [scan_loads $net]
        if {[llength $next] > 1} {
            error "scan order: [$net getName] drives [llength $next] scan inputs"
        }
        if {![llength $next]} {
            break
        }
        set inst [lindex $next 0]
        lappend members $inst
        set net [[$inst findITerm QN] getNet]
    }
    set out_buffer [$block findInst scan_out_buffer_$chain]
    if {$out_buffer eq "NULL" || ![drives $net $out_buffer]} {
        error "scan order: chain $chain does not end at its output buffer"
    }

    # NEW ORDER
    set leaves {}
    foreach inst $members {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set order [concat {*}[dict values $leaves]]
    if {[string match *.meta* [[lindex $order end] getName]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    # STITCH
    set previous $start
    foreach inst $order {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne $previous} {
            $pin disconnect
            $pin connect $previous
            incr relinked
        }
        set previous [[$inst findITerm QN] getNet]
    }
    set keep [$out_buffer isDoNotTouch]
    $out_buffer setDoNotTouch 0
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $previous
    $out_buffer setDoNotTouch $keep
    puts [format "scan chain %d on %s: %d flops on %d leaves" $chain $clock [llength $order] [dict size $leaves]]
}

# Repair may have put buffers or inverter pairs into a link. Each link is now
# wired from the flop's output itself, and what drove only moved scan inputs
# is left without a load.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set found 1
        }
    }
}
puts "scan order: $relinked scan inputs stitched again, $removed unloaded buffers removed"

set block [ord::get_db_block]
estimate_parasitics -placement

proc strip_gates {pattern} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
            lappend gates $inst
        }
    }
    if {![llength $gates]} {
        error "strips: no clock gate matches $pattern"
    }
    return $gates
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "strips: clock net [$net getName] has no driver"
}

# INPUT STRIPS
# Each input strip's clock gate moves to the input of the leaf buffer that
# drives it, where that buffer's delay lies within the lead.
set moved {}
foreach gate [strip_gates gen_input*] {
    set pin [$gate findITerm CLK]
    set buffer [[net_driver [$pin getNet]] getInst]
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
        continue
    }
    set delay [expr {[late_arrival [$buffer findITerm Y]] - [late_arrival [$buffer findITerm A]]}]
    if {$delay > $strip_lead} {
        continue
    }
    $pin disconnect
    $pin connect [[$buffer findITerm A] getNet]
    lappend moved $delay
}

# OUTPUT STRIPS
# Each output strip's clock gate gets a buffer of its own in front, a copy of
# its leaf buffer, so that the port registers stay centred on their mean.
set lagged {}
foreach gate [strip_gates gen_output*] {
    set pin [$gate findITerm CLK]
    set leaf [$pin getNet]
    set master [[[net_driver $leaf] getInst] getMaster]
    regsub -all {[^A-Za-z0-9_]} [$gate getName] _ base
    set buffer [odb::dbInst_create $block $master ${base}_lag]
    set net [odb::dbNet_create $block ${base}_lag_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend lagged $buffer
}
global_connect
detailed_placement
estimate_parasitics -placement
set lags [lmap buffer $lagged {expr {[late_arrival [$buffer findITerm Y]] - [late_arrival [$buffer findITerm A]]}}]
puts [format "strips: %d input clock gates moved up by %s ps, %d output clock gates put behind %s ps" \
    [llength $moved] [join [lmap d $moved {format %.1f $d}] /] [llength $lags] [join [lmap d $lags {format %.1f $d}] /]]

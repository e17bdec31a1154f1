source flow/lib.tcl
source flow/top/config.tcl
read_db $build/2_pdn.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# BUMP LATTICE
# The same lattice as the power grid's M9 straps: VDD and VSS each on a square
# lattice, VSS moved by half a pitch in both directions, centred on the die.
set half [expr {$bump_pitch / 2.0}]
set columns [expr {int(floor(($die_width - $bump_pad) / $half)) + 1}]
set lines [expr {int(floor(($die_height - $bump_pad) / $half)) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $half) / 2.0}]
set y0 [expr {($die_height - ($lines - 1) * $half) / 2.0}]

# M9 STRAPS
foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend straps($net) [list \
                    [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire xMax]] \
                    [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
            }
        }
    }
}

# SOURCE POINTS
# Each bump feeds the grid at points along the centre of every M9 strap of its
# net that its pad covers, one source_step apart within the pad.
set reach [expr {$bump_pad / 2.0}]
set steps [expr {int(floor(($reach - $source_step / 2.0) / $source_step))}]
foreach net {VDD VSS} {
    set points($net) {}
    set bumps($net) 0
}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
        if {($i + $j) % 2} {
            continue
        }
        set net [expr {$i % 2 ? "VSS" : "VDD"}]
        set bump_x [expr {$x0 + $i * $half}]
        set bump_y [expr {$y0 + $j * $half}]
        set found 0
        foreach strap $straps($net) {
            lassign $strap left right bottom top
            set centre [expr {($left + $right) / 2.0}]
            if {abs($centre - $bump_x) > $reach} {
                continue
            }
            for {set k -$steps} {$k <= $steps} {incr k} {
                set y [expr {$bump_y + $k * $source_step}]
                if {$y >= $bottom && $y <= $top} {
                    lappend points($net) [format {["M9", %.3f, %.3f]} $centre $y]
                    incr found
                }
            }
        }
        if {!$found} {
            error [format "bump %s at (%.3f, %.3f) covers no M9 strap of its net" $net $bump_x $bump_y]
        }
        incr bumps($net)
    }
}

# LIST FOR SIGN-OFF
set out [open $build/bumps.toml w]
puts $out "\[power\]"
foreach net {VDD VSS} {
    puts $out "sources.$net = \["
    puts $out "    [join $points($net) ",\n    "],"
    puts $out "\]"
    puts "$net: $bumps($net) bumps, [llength $points($net)] source points"
}
close $out

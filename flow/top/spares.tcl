# SPARE GROUPS
set block [ord::get_db_block]
lassign [spare_budget $spare_area_share] needed group_width group_area cell_area

# CHANNELS
# The rows are cut around the partitions, so a run of rows with the same
# extent is one channel: a strip, the spine or a piece of a gap.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set open {}
set channels {}
foreach row [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} [$block getRows]] {
    set box [$row getBBox]
    set key [list [$box xMin] [$box xMax]]
    if {[dict exists $open $key] && [lindex [dict get $open $key] 1] == [$box yMin]} {
        dict set open $key [list [lindex [dict get $open $key] 0] [$box yMax]]
        continue
    }
    if {[dict exists $open $key]} {
        lappend channels [concat $key [dict get $open $key]]
    }
    dict set open $key [list [$box yMin] [$box yMax]]
}
dict for {key span} $open {
    lappend channels [concat $key $span]
}

# SPARE SITES
# Each kind of cell must lie within the reach of every row position. Its far
# cell lies half a group's width from the group's middle, and a micron is
# kept for legalization, so the middles are spaced for the reach less both.
# Along a channel of width w the spacing is 2 sqrt(r^2 - (w/2)^2).
set step [um 1.0]
set radius [expr {[um $spare_reach] - $group_width / 2 - $step}]
set sites {}
foreach channel $channels {
    lassign $channel x_low x_high y_low y_high
    set along_x [expr {$x_high - $x_low >= $y_high - $y_low}]
    set length [expr {$along_x ? $x_high - $x_low : $y_high - $y_low}]
    set width [expr {$along_x ? $y_high - $y_low : $x_high - $x_low}]
    if {$width / 2.0 >= $radius} {
        error "spares: a channel of [ord::dbu_to_microns $width] um is too wide for the reach"
    }
    set spacing [expr {2.0 * sqrt($radius ** 2 - ($width / 2.0) ** 2)}]
    set count [expr {int(ceil($length / $spacing))}]
    for {set i 0} {$i < $count} {incr i} {
        set middle [expr {($i + 0.5) * $length / $count}]
        if {$along_x} {
            set x [expr {$x_low + $middle - $group_width / 2}]
            set y [expr {$y_low + $row_height * int(($y_high - $y_low) / $row_height / 2)}]
        } else {
            set x [expr {$x_low + ($width - $group_width) / 2}]
            set y [expr {$y_low + $row_height * int($middle / $row_height)}]
        }
        set x [expr {max($x_low, min($x_high - $group_width, int($x)))}]
        lappend sites [list $x $y]
    }
}
if {[llength $sites] < $needed} {
    error "spares: [llength $sites] groups cover the rows but the area share needs $needed"
}

# SPARE CELLS
set group [place_spares $sites]

# REACH
# Every row position, sampled 1 um apart, against the nearest group's middle.
set worst 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
        set nearest inf
        foreach site $sites {
            lassign $site site_x site_y
            set nearest [expr {min($nearest, hypot($x - $site_x - $group_width / 2, [$box yMin] - $site_y))}]
        }
        set worst [expr {max($worst, $nearest)}]
    }
}
set bound [expr {$worst + $step / 2 + $group_width / 2}]
if {$bound > [um $spare_reach]} {
    error [format "spares: a row position is %.1f um from a spare cell" [ord::dbu_to_microns [expr {int($bound)}]]]
}
puts [format "spare groups: %d in %d channels, %.2f um2 each, %.2f%% of the cell area (%d needed by area), every row position within %.1f um of each kind" \
    $group [llength $channels] $group_area [expr {100.0 * $group * $group_area / $cell_area}] $needed \
    [ord::dbu_to_microns [expr {int($bound)}]]]

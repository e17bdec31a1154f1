# SPARE GROUPS
set block [ord::get_db_block]
lassign [spare_budget $spare_area_share] needed group_width group_area cell_area

# SPARE SITES
# A square grid whose diagonal half-pitch is within reach of every row position,
# made finer until it holds the groups that the area share asks for. A grid point
# over a macro moves to the nearest row.
set rows [lmap row [$block getRows] {$row getBBox}]
proc nearest_row_point {rows x y} {
    set best {}
    foreach box $rows {
        set px [expr {min(max($x, [$box xMin]), [$box xMax])}]
        set py [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $px [$box yMin]]
        }
    }
    return [lrange $best 1 2]
}

set pitch [expr {$spare_reach * sqrt(2.0) * 0.98}]
while 1 {
    set columns [expr {int(ceil($die_width / $pitch))}]
    set lines [expr {int(ceil($die_height / $pitch))}]
    if {$columns * $lines >= $needed} {
        break
    }
    set pitch [expr {$pitch * 0.95}]
}
set step_x [expr {$die_width / $columns}]
set step_y [expr {$die_height / $lines}]

set sites {}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
        set x [um [expr {($i + 0.5) * $step_x}]]
        set y [um [expr {($j + 0.5) * $step_y}]]
        lappend sites [nearest_row_point $rows [expr {$x - $group_width / 2}] $y]
    }
}

# SPARE CELLS
set group [place_spares $sites]
puts "spare groups: $group of [format %.2f $group_area] um2 for $needed needed, [format %.1f%% [expr {100.0 * $group * $group_area / $cell_area}]] of the cell area"

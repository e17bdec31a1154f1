# SPARE GROUPS
set block [ord::get_db_block]
lassign [spare_budget $spare_area_share] needed group_width group_area cell_area

# SPARE SITES
# The top's rows are narrow channels between the partitions, so the sites are
# chosen from the rows themselves: each new site is the row position farthest
# from every site so far, until no row position is out of reach and the area
# share is met. Positions are sampled 1 um apart along every other row, and the
# reach is cut by that step and by a group's width, because each kind of cell
# must be in reach and a group may move along its row to stay inside it.
set sample_step [um 1.0]
set limit [expr {[um $spare_reach] - $sample_step - $group_width}]
set sample_x {}
set sample_y {}
set sample_row {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box yMin] / [[$row getSite] getHeight]) % 2} {
        continue
    }
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $sample_step} {
        lappend sample_x $x
        lappend sample_y [$box yMin]
        lappend sample_row [list [$box xMin] [expr {[$box xMax] - $group_width}]]
    }
}
set distances [lrepeat [llength $sample_x] inf]

set sites {}
set next 0
while 1 {
    set site_x [lindex $sample_x $next]
    set site_y [lindex $sample_y $next]
    lassign [lindex $sample_row $next] low high
    lappend sites [list [expr {max($low, min($high, $site_x - $group_width / 2))}] $site_y]
    set updated {}
    set worst 0.0
    set i 0
    foreach x $sample_x y $sample_y previous $distances {
        set d [expr {min($previous, hypot($x - $site_x, $y - $site_y))}]
        lappend updated $d
        if {$d > $worst} {
            set worst $d
            set next $i
        }
        incr i
    }
    set distances $updated
    if {$worst <= $limit && [llength $sites] >= $needed} {
        break
    }
}

# SPARE CELLS
set group [place_spares $sites]
set bound [expr {$worst + $sample_step + $group_width}]
puts [format "spare groups: %d of %.2f um2 for %d needed by area, %.1f%% of the cell area, every row position within %.1f um of each kind" \
    $group $group_area $needed [expr {100.0 * $group * $group_area / $cell_area}] [ord::dbu_to_microns [expr {int($bound)}]]]

# SPARE GROUPS
# A group is one of each gate that a metal fix may need and a scan flop, all
# tied off through the group's own tie cell. ASAP7 has no two-input multiplexer,
# so the group's AO22 serves as one, with its select inverted by the group's INV.
set block [ord::get_db_block]
set spare_kinds {NAND2x1 NOR2x1 INVx1 AND2x2 OR2x2 OR4x1 NOR4xp25 AOI22x1 OAI22x1 XOR2x1 AO22x1 SDFHx1}
set spare_masters [lmap kind $spare_kinds {[ord::get_db] findMaster ${kind}_ASAP7_75t_R}]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]

set group_width [$tie_master getWidth]
foreach master $spare_masters {
    incr group_width [$master getWidth]
}
set group_area [expr {[ord::dbu_to_microns $group_width] * [ord::dbu_to_microns [$tie_master getHeight]]}]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set needed [expr {int(ceil($spare_area_share * $cell_area / $group_area))}]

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
# A group that falls in a unit's region joins the unit's group, or the
# legalizer would push it out of the region.
proc region_group {block x y} {
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return {}
}

set scan_enable [$block findNet scan_en]
set clock [$block findNet core_clk]
set group 0
foreach site $sites {
    lassign $site x y
    set unit_group [region_group $block $x $y]
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
    set tied [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $tied
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set x [expr {$x + [$tie_master getWidth]}]
    foreach kind $spare_kinds master $spare_masters {
        set inst [odb::dbInst_create $block $master spare_${group}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm isSpecial] || ![$iterm isInputSignal]} {
                continue
            }
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect $clock }
                SE { $iterm connect $scan_enable }
                SI { }
                default { $iterm connect $tied }
            }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$unit_group ne ""} {
            $unit_group addInst $inst
        }
        set x [expr {$x + [$master getWidth]}]
    }
    if {$unit_group ne ""} {
        $unit_group addInst $tie
    }
    incr group
}
global_connect

# Repair may not take the gates out. The flops stay free, because the clock tree
# builder refuses a flop under dont_touch.
set_dont_touch [get_cells -filter "ref_name !~ SDFH*" spare_*]
set bound [expr {$worst + $sample_step + $group_width}]
puts [format "spare groups: %d of %.2f um2 for %d needed by area, %.1f%% of the cell area, every row position within %.1f um of each kind" \
    $group $group_area $needed [expr {100.0 * $group * $group_area / $cell_area}] [ord::dbu_to_microns [expr {int($bound)}]]]

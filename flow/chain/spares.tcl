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
set scan_enable [$block findNet scan_en]
set clock [$block findNet core_clk]
set group 0
foreach site $sites {
    lassign $site x y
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
        set x [expr {$x + [$master getWidth]}]
    }
    incr group
}
global_connect

# Repair may not take the gates out. The flops stay free, because the clock tree
# builder refuses a flop under dont_touch.
set_dont_touch [get_cells -filter "ref_name !~ SDFH*" spare_*]
puts "spare groups: $group of [format %.2f $group_area] um2 for $needed needed, [format %.1f%% [expr {100.0 * $group * $group_area / $cell_area}]] of the cell area"

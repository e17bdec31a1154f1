source flow/top/lib.tcl

# NETLIST
open_netlist
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# SIZES
# Partition corners sit on a grid that keeps both the rows and the M5 tracks
# of the partition pins in step with the top.
set partition_master [$db findMaster $partition]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
foreach library [$db getLibs] {
    set row_site [$library findSite $site]
    if {$row_site ne "NULL"} {
        break
    }
}
set row_height [ord::dbu_to_microns [$row_site getHeight]]
set site_width [ord::dbu_to_microns [$row_site getWidth]]
set m5_pitch [ord::dbu_to_microns [[$tech findLayer M5] getPitch]]
set step_dbu [um $site_width]
set pitch_dbu [um $m5_pitch]
set larger $step_dbu
set smaller $pitch_dbu
while {$smaller} {
    lassign [list $smaller [expr {$larger % $smaller}]] larger smaller
}
set x_grid [ord::dbu_to_microns [expr {$step_dbu * $pitch_dbu / $larger}]]

set strip [expr {floor($channel_limit / $row_height) * $row_height}]
set gap [expr {floor($channel_limit / $x_grid) * $x_grid}]
set die_width [expr {$gap + 4 * $partition_width + 3 * $gap}]
set die_height [expr {3 * $strip + 2 * $partition_height}]
puts [format "die %.3f x %.3f um, strips %.3f um, gaps %.3f um" $die_width $die_height $strip $gap]

# DIE AND ROWS
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source [file join $platform openRoad make_tracks.tcl]

# PARTITIONS
# Column k holds u_chain<k> in the south row and u_chain<k+4> in the north
# row. The north row is mirrored, so that every partition's ports face the spine.
set south_y $strip
set north_y [expr {$strip + $partition_height + $strip}]
set spine_low [expr {$strip + $partition_height}]
set spine_high [expr {$spine_low + $strip}]
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$gap + $column * ($partition_width + $gap)}]
    set column_low($column) $x
    set column_high($column) [expr {$x + $partition_width}]
    foreach {chain y orient} [list $column $south_y R0 [expr {$column + 4}] $north_y MX] {
        place_macro -macro_name u_chain$chain -location [list $x $y] -orientation $orient -exact
        [$block findInst u_chain$chain] setPlacementStatus FIRM
    }
}

# KEEP-OUTS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $column_halo -halo_width_y $row_halo

# UNIT PLACES
# The port registers keep to a band of their strip near the pins, and the
# register file and register port to the west strip beside the spine. The
# placer fences every other cell out of a region. Column logic stays free,
# because a band in the spine left no room to route it. Synthesis keeps the
# units' hierarchy, so that their logic is found by name with their registers.
proc rows {count} {
    global row_height
    return [expr {$count * $row_height}]
}
lassign $port_register_rows near far

set boxes [dict create]
for {set column 0} {$column < 4} {incr column} {
    set low $column_low($column)
    set high $column_high($column)
    dict set boxes inputs$column [list [list $low [rows $near] $high [rows $far]]]
    dict set boxes outputs$column [list [list $low [expr {$die_height - [rows $far]}] $high [expr {$die_height - [rows $near]}]]]
}
dict set boxes west [list [list $west_pin_room [expr {$spine_low - $west_reach}] $gap [expr {$spine_high + $west_reach}]]]

proc unit_of {name} {
    set plain [string map {\\ {}} $name]
    if {[regexp {^gen_input\[(\d)\]\.} $plain -> chain]} {
        return inputs[expr {$chain % 4}]
    }
    if {[regexp {^gen_output\[(\d)\]\.} $plain -> chain]} {
        return outputs[expr {$chain % 4}]
    }
    if {[regexp {^(u_regfile|u_csr_port|u_core_reset_sync|u_reg_reset_sync)[./]|^release_delay|^reg_release} $plain]} {
        return west
    }
    return {}
}

dict for {unit unit_boxes} $boxes {
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType INCLUSIVE
    foreach box $unit_boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    }
    dict set groups $unit [odb::dbGroup_create $region $unit]
}
set members [dict create]
foreach inst [$block getInsts] {
    set unit [unit_of [$inst getName]]
    if {$unit ne ""} {
        [dict get $groups $unit] addInst $inst
        dict incr members $unit
    }
}
dict for {unit count} $members {
    puts "region $unit: $count cells"
}

# CLOCK ROOT
# The tree's root buffers stand where the spine meets the middle gap. A soft
# blockage keeps the placer off the spine's middle rows there and leaves them
# to the tree.
set centre [expr {($column_high(1) + $column_low(2)) / 2.0}]
set root_low [expr {$spine_low + [rows [expr {int(($strip / $row_height - $clock_root_rows) / 2)}]]}]
create_blockage -soft -region [list \
    [expr {$centre - $clock_root_reach}] $root_low \
    [expr {$centre + $clock_root_reach}] [expr {$root_low + [rows $clock_root_rows]}]]

# PINS
# Samples enter on the south edge and leave on the north edge, over the column
# of their chain. The column's scan chains start under it and end over it,
# next to the partition's own scan pins at the east end of its pin row. The
# rest is on the west edge: the register port south of the spine, clocks,
# resets and timing marks at the spine, and the top's own scan chains north of it.
set edge_layer [$tech findLayer $edge_pin_layer]
set edge_track [ord::dbu_to_microns [$edge_layer getPitch]]
set edge_offset [ord::dbu_to_microns [lindex [[$block findTrackGrid $edge_layer] getGridX] 0]]
set west_layer [$tech findLayer $west_pin_layer]
set west_track [ord::dbu_to_microns [$west_layer getPitch]]
set west_offset [ord::dbu_to_microns [lindex [[$block findTrackGrid $west_layer] getGridY] 0]]

proc spread {ports low high} {
    set count [llength $ports]
    set step [expr {($high - $low) / $count}]
    set places {}
    for {set i 0} {$i < $count} {incr i} {
        lappend places [expr {$low + ($i + 0.5) * $step}]
    }
    return $places
}

proc on_track {value track offset} {
    return [expr {$offset + round(($value - $offset) / $track) * $track}]
}

# The M7 straps reach the rails through via stacks, whose M5 pads stand at the
# first rail inside the die edge. A pin on the south or north edge keeps clear
# of them by the wide-metal spacing, and moves to the next free track.
proc off_straps {x track} {
    global m7_pitch m7_width
    set step [expr {$m7_pitch / 2.0}]
    set keep [expr {$m7_width / 2.0 + 0.072 + 0.012}]
    set moved $x
    for {set i 1} {1} {incr i} {
        set near [expr {$m7_pitch / 4.0 + round(($moved - $m7_pitch / 4.0) / $step) * $step}]
        if {abs($moved - $near) >= $keep} {
            return $moved
        }
        set moved [expr {$x + ($i % 2 ? 1 : -1) * (($i + 1) / 2) * $track}]
    }
}

proc chain_ports {prefix chain} {
    set ports {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend ports "${prefix}_data\[[expr {32 * $chain + $bit}]\]"
    }
    lappend ports "${prefix}_valid\[$chain\]"
    return $ports
}

proc scan_ports {prefix column} {
    set ports {}
    for {set bit [expr {4 * $column}]} {$bit < 4 * $column + 4} {incr bit} {
        lappend ports "${prefix}\[$bit\]"
    }
    return $ports
}

set placed 0
for {set column 0} {$column < 4} {incr column} {
    set low [expr {$column_low($column) + $pin_margin}]
    set high [expr {$column_high($column) - $pin_margin}]
    foreach {prefix scan y} [list rx scan_in [expr {$pin_length / 2}] corrected scan_out [expr {$die_height - $pin_length / 2}]] {
        set ports [concat [chain_ports $prefix $column] [chain_ports $prefix [expr {$column + 4}]] [scan_ports $scan $column]]
        foreach port $ports x [spread $ports $low $high] {
            place_pin -pin_name $port -layer $edge_pin_layer -pin_size [list $pin_width $pin_length] \
                -location [list [off_straps [on_track $x $edge_track $edge_offset] $edge_track] $y]
            incr placed
        }
    }
}

set spine_ports {timing_pkt_detect timing_ltf_start core_rst_n core_clk scan_en scan_mode}
set south_ports [concat \
    [port_names {csr_wdata[*]}] [port_names {csr_addr[*]}] csr_write csr_req \
    [port_names {csr_rdata[*]}] csr_ack reg_clk reg_rst_n]
set north_ports {}
foreach prefix {scan_in scan_out} {
    foreach chain {16 17 18} {
        lappend north_ports "${prefix}\[$chain\]"
    }
}
set west_groups [list \
    $south_ports $pin_margin [expr {$spine_low - $pin_margin}] \
    $spine_ports $spine_low $spine_high \
    $north_ports [expr {$spine_high + $pin_margin}] [expr {$die_height - $pin_margin}]]
foreach {ports low high} $west_groups {
    foreach port $ports y [spread $ports $low $high] {
        place_pin -pin_name $port -layer $west_pin_layer -pin_size [list $pin_length $pin_width] \
            -location [list [expr {$pin_length / 2}] [on_track $y $west_track $west_offset]]
        incr placed
    }
}
if {$placed != [llength [get_ports *]]} {
    error "placed $placed of [llength [get_ports *]] ports"
}

# SCAN FLOPS
puts "scan flops: [swap_scan_flops]"

save_stage 1_floorplan

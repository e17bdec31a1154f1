source flow/lib.tcl
source flow/chain/config.tcl

# NETLIST
open_netlist

# DIE AND ROWS
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source [file join $platform openRoad make_tracks.tcl]

# MACROS
# South edge, west to east: F0/F1 pins east, the west canyon, F2/F3 pins west,
# S/A pins east, the east canyon, C pins west. The upper SRAM of each stack
# stands a gap above the lower one, because the lowest pin of the upper one
# cannot be reached on M4 against the top edge of the lower one. The gap is
# a whole number of M4 tracks, so that the upper pins stay on track.
set ram_width [ord::dbu_to_microns [[[find_macro *u_sram_f0*] getMaster] getWidth]]
set ram_height [ord::dbu_to_microns [[[find_macro *u_sram_f0*] getMaster] getHeight]]
set column(f01) 0.0
set column(f23) [expr {$ram_width + $west_canyon}]
set column(sa) [expr {$column(f23) + $ram_width + $stack_gap}]
set column(c) [expr {$die_width - $ram_width}]

set upper [expr {$ram_height + $tier_gap}]

set placements [list \
    u_sram_f0 $column(f01) 0.0 MY \
    u_sram_f1 $column(f01) $upper MY \
    u_sram_f2 $column(f23) 0.0 R0 \
    u_sram_f3 $column(f23) $upper R0 \
    u_sram_s $column(sa) 0.0 MY \
    u_sram_a $column(sa) $upper MY \
    u_sram_c $column(c) 0.0 R0]
foreach {name x y orient} $placements {
    set inst [find_macro *$name.*]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows are cut a halo around every macro, so nothing is placed against its edges.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# M6 BANDS
# Routing blockages keep the partition's own wires out of the top's bands.
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
for {set y $band_offset} {$y + $band_height <= $die_height} {set y [expr {$y + $band_pitch}]} {
    odb::dbObstruction_create $block $m6 [um 0] [um $y] [um $die_width] [um [expr {$y + $band_height}]]
}

# PINS
# All ports sit on the north edge, in data-flow order from west to east.
set groups [list \
    [concat [port_names {rx_data[*]}] rx_valid] \
    {seq_stf_start seq_ltf_start seq_abort} \
    [port_names {avoid_mask[*]}] \
    [concat [port_names {cfg_det_threshold[*]}] \
            [port_names {cfg_override_value[*]}] cfg_override_en] \
    {core_clk core_rst_n} \
    [concat [port_names {status_estimate[*]}] \
            [port_names {status_tones[*]}] status_done status_no_tone status_gain_range] \
    [concat [port_names {peak_map[*]}] peak_any] \
    [concat [port_names {corrected_data[*]}] corrected_valid] \
    [concat scan_en scan_mode [port_names {scan_in[*]}] \
            [port_names {scan_out[*]}]]]

set count 0
foreach group $groups {
    incr count [llength $group]
}
if {$count != [llength [get_ports *]]} {
    error "pin groups hold $count of [llength [get_ports *]] ports"
}

# Pins step over the M5 supply straps, which run up to the north edge. The
# grid's offset is the centre of the first strap of each pair.
set track 0.048
set track_offset 0.012
set strap_low [expr {$mesh_offset - $mesh_width / 2 - $track}]
set strap_high [expr {$mesh_offset + 1.5 * $mesh_width + $mesh_spacing + $track}]
set free_share [expr {1.0 - ($strap_high - $strap_low + $track) / $mesh_pitch}]
set span [expr {($die_width - 2 * $pin_margin - ([llength $groups] - 1) * $pin_group_gap) * $free_share}]
set pitch [expr {floor($span / $count / $track) * $track}]

# Two passes: the first finds the length of the pin row, the second centres it.
set start $pin_margin
foreach pass {measure place} {
    set x $start
    foreach group $groups {
        foreach port $group {
            set phase [expr {fmod($x, $mesh_pitch)}]
            if {$phase >= $strap_low && $phase <= $strap_high} {
                set x [expr {$x - $phase + $strap_high + $track}]
            }
            set centre [expr {$track_offset + round(($x - $track_offset) / $track) * $track}]
            if {$pass eq "place"} {
                place_pin -pin_name $port -layer $pin_layer -pin_size [list $pin_width $pin_length] \
                    -location [list $centre [expr {$die_height - $pin_length / 2}]]
            }
            set x [expr {$x + $pitch}]
        }
        set x [expr {$x + $pin_group_gap}]
    }
    set start [expr {$pin_margin + ($die_width - $pin_margin + $pin_group_gap - $x) / 2}]
}
if {$x > $die_width - $pin_margin + $pin_group_gap} {
    error "pins run past the east margin to $x"
}

# SCAN FLOPS
puts "scan flops: [swap_scan_flops]"

save_stage 1_floorplan

source flow/top/lib.tcl
open_stage 1_floorplan
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP LATTICE
# VDD and VSS bumps each stand on a square lattice, the VSS lattice moved by
# half a pitch in both directions, and the whole array is centred on the die.
set half [expr {$bump_pitch / 2.0}]
set columns [expr {int(floor(($die_width - $bump_pad) / $half)) + 1}]
set bump_x0 [expr {($die_width - ($columns - 1) * $half) / 2.0}]

# CHANNEL GRID
# Rails in the strips are tied straight to the M7 straps, which also cross
# every partition's M6 supply straps. Every via array that has cuts on V6
# takes a wider cut pitch, because the default arrays break its spacing rule.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch \
    -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -offset [expr {$m7_pitch / 4.0}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch \
    -spacing [expr {$m8_pitch / 2.0 - $m8_width}] -offset [expr {$m8_pitch / 4.0}] \
    -extend_to_boundary

# M9 straps come in groups of four of one net, a group under every bump
# column of that net, so that each pad covers four straps of its own net and
# none of the other.
for {set i 0} {$i < 4} {incr i} {
    set shift [expr {($i - 1.5) * $m9_step}]
    foreach net {VDD VSS} lattice_shift [list 0.0 $half] {
        set offset [expr {fmod($bump_x0 + $lattice_shift + $shift + 2 * $bump_pitch, $bump_pitch)}]
        add_pdn_stripe -grid top -layer M9 -nets $net -width $m9_width -pitch $bump_pitch -offset $offset \
            -extend_to_boundary
    }
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $m6_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_cut_pitch

# PARTITION GRID
# The M7 straps of the channel grid land on the partitions' M6 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition \
    -halo [list $column_halo $row_halo $column_halo $row_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
run_hook pdn_checks

save_stage 2_pdn

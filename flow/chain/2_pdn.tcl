source flow/lib.tcl
source flow/chain/config.tcl
open_stage 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 straps take the lower and upper third of every band pitch, VDD below and
# VSS above, and leave the middle third to the top's buses.
set vdd_centre [expr {($band_offset) / 2.0}]
set vss_centre [expr {$band_offset + $band_height + ($band_pitch - $band_offset - $band_height) / 2.0}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M6 -nets VDD -width $strap_width -pitch $band_pitch \
    -offset [expr {$vdd_centre - $strap_width / 2.0}]
add_pdn_stripe -grid core -layer M6 -nets VSS -width $strap_width -pitch $band_pitch \
    -offset [expr {$vss_centre - $strap_width / 2.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The M5 mesh runs on over the SRAMs and picks up their M4 supply bars. Over
# the SRAMs it is four times as dense, because at the core's pitch S dropped
# 1.25% on VSS against the 0.8% that the partition may lose. The grid has no
# halo, since the core mesh has to reach the rails beside the SRAMs.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $macros -halo {0 0 0 0}
add_pdn_stripe -grid rams -layer M5 -width $mesh_width -spacing $mesh_spacing \
    -pitch [expr {$mesh_pitch / $ram_mesh_density}] -offset $mesh_offset
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen

# SUPPLY PINS
# pdngen also makes pins of the rails and the M5 straps where they meet the
# die edge. The partition's supply pins are its M6 straps alone, so each
# supply pin is drawn again from its M6 shapes.
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
foreach name {VDD VSS} {
    foreach port [[$block findNet $name] getBTerms] {
        set shapes {}
        foreach pin [$port getBPins] {
            set status [$pin getPlacementStatus]
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] eq $m6} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $port]
        foreach shape $shapes {
            odb::dbBox_create $pin $m6 {*}$shape
        }
        $pin setPlacementStatus $status
    }
}

check_power_grid -net VDD
check_power_grid -net VSS
run_hook pdn_checks

save_stage 2_pdn

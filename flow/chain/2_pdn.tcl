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
# The M5 mesh runs on over the SRAMs and picks up their M4 supply bars.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $macros \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid rams -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
run_hook pdn_checks

save_stage 2_pdn

# DESIGN
set design iqc_top
set build build/iqc_top
if {[info exists ::env(FLOW_BUILD)]} {
    set build $::env(FLOW_BUILD)
}
set netlist $build/synth/iqc_top.v
set sdc constraints/iqc_top.sdc
set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}

# PARTITION VIEWS
set partition iqc_chain
set partition_views build/iqc_chain/views
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
}
# The top reads a copy of the abstract whose pin edge is opened, written into
# the build folder by abstract.py.
lappend macro_lefs $build/$partition.lef

# FLOORPLAN
# Strips, spine and gaps take the widest whole number of rows or sites under
# the limit, and the partitions are placed from their abstract's size.
set channel_limit 10.0
set row_halo 0.54
set column_halo 1.08

# UNIT PLACES
set port_register_rows {2 6}
set west_pin_room 2.16
set west_reach 60.0
set clock_root_reach 10.0
set clock_root_rows 24

# PINS
set pin_width 0.024
set pin_length 0.192
set pin_margin 4.0
set west_pin_layer M4
set edge_pin_layer M5

# POWER GRID
set rail_width 0.018
set m7_width 0.544
set m7_pitch 5.4
set m8_width 1.6
set m8_pitch 10.0
set m9_width 1.6
set m9_step 5.0
set m6_cut_pitch 0.078
set m8_cut_pitch 0.114

# BUMPS
set bump_pitch 40.0
set bump_pad 16.0
set source_step 5.0

# DROP ESTIMATE
set partition_mw 60.0

# TAPS
set tap_distance 20

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.6
set spare_area_share 0.022
set spare_reach 20.0
set scan_chains {16 core_clk 17 core_clk 18 reg_clk}
set setup_margin 0.0
set routed_setup_margin 15.0

# CLOCK TREE
set clock_wire_layer M5
set max_skew 30
set strip_lead 32.0
set clock_slew 50
set hold_margin 10

# FILL
set fill_masters {FILLER FILLERxp5}

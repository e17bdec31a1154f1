# DESIGN
set design iqc_chain
set build build/iqc_chain
if {[info exists ::env(FLOW_BUILD)]} {
    set build $::env(FLOW_BUILD)
}
set netlist $build/synth/iqc_chain.v
set sdc constraints/iqc_chain.sdc
set threads 8

# FLOORPLAN
# The size comes from the synthesis at RTL freeze, at 52% utilization and
# 1.6 to 1.
set die_width 149.472
set die_height 93.15
set macro_halo 2.0
set west_canyon 46.0
set stack_gap 2.0
set tier_gap 0.96

# M6 BANDS
# A band in the middle of every pitch stays free of partition wires for the
# top's buses. It is a little over a third of the pitch, so that it holds a
# third of the M6 tracks.
set band_pitch 10.35
set band_height 3.6
set band_offset 3.375

# PINS
set pin_layer M5
set pin_width 0.024
set pin_length 0.192
set pin_margin 4.0
set pin_group_gap 1.92

# POWER GRID
set rail_width 0.018
set mesh_width 0.12
set mesh_spacing 0.072
set mesh_pitch 5.4
set mesh_offset 0.3
set ram_mesh_density 4
set strap_width 0.288

# TAPS
set tap_distance 20

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# PLACEMENT
set place_density 0.62
set spare_area_share 0.025
set spare_reach 20.0
set scan_chains 4
set setup_margin 0.0

# CLOCK TREE
set clock_wire_layer M5
set ram_clock_pin clk
set ram_leaf_window 10
set max_skew 30
set clock_slew 60
set hold_margin 10

# FILL
set fill_masters {FILLER FILLERxp5}

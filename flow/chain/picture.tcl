source flow/kit.tcl
source flow/chain/config.tcl

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build/final/$design.def

# PICTURE
# Signal routing and the SRAMs, without fillers, taps and the supply mesh,
# which would cover everything at this scale.
set image $::env(PICTURE)
file mkdir [file dirname $image]
set options {}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Instances/Physical/Welltap Instances/Physical/Endcap {Misc/Instances/Names}} {
    lappend options -display_option [list $control false]
}
save_image {*}$options -width 2400 $image

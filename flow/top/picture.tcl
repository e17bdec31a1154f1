source flow/kit.tcl
source flow/top/config.tcl

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build/3_place.def

# PICTURE
# Cells and partitions only, without the supply straps and pins that would
# cover them at this scale. The image is drawn four times wider than it is
# kept, because cells smaller than a pixel are not drawn at all.
set image $::env(PICTURE)
file mkdir [file dirname $image]
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Instances/Physical/Welltap Instances/Physical/Endcap {Shape Types/Pins} {Misc/Instances/Names} Layers/M2 Layers/M5 Layers/M6} {
    lappend options -display_option [list $control false]
}
save_image {*}$options -width 4800 $image

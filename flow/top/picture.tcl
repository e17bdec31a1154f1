source flow/kit.tcl
source flow/top/config.tcl

# LAYOUT
# The partitions are drawn from a copy of their abstract without obstructions,
# which would cover the top's wires over them.
set source [open $build/$partition.lef]
set text [read $source]
close $source
regsub {\n  OBS\n.*?\n  END\n} $text "\n" text
set outline $build/$partition.outline.lef
set copy [open $outline w]
puts -nonewline $copy $text
close $copy
read_lef $tech_lef
foreach lef [concat $cell_lefs [lrange $macro_lefs 0 end-1] [list $outline]] {
    read_lef $lef
}
read_def $build/final/$design.def

# PICTURE
# Cells, partitions and signal routing, without the supply grid, fillers and
# taps that would cover them at this scale. The image is drawn four times wider
# than it is kept, because cells smaller than a pixel are not drawn at all.
set image $::env(PICTURE)
file mkdir [file dirname $image]
set options {}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Instances/Physical/Welltap Instances/Physical/Endcap {Shape Types/Pins} {Misc/Instances/Names}} {
    lappend options -display_option [list $control false]
}
save_image {*}$options -width 4800 $image

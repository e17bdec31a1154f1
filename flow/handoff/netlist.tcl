set build $::env(FLOW_BUILD)
set design $::env(HANDOFF_DESIGN)
set out $::env(HANDOFF_FOLDER)

read_db $build/6_finish.odb

# NETLISTS
# The flow's own form, and one with the supply connections of every instance.
write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/$design.pg.v
foreach file [list $out/$design.v $out/$design.pg.v] {
    if {![file exists $file] || [file size $file] == 0} {
        error "handoff: $file was not written"
    }
}

# ASAP7 PLATFORM
set platform [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform lib NLDM]
set lef_dir [file join $platform lef]

set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set rc_file [file join $platform setRC.tcl]
set rcx_rules [file join $platform rcx_patterns.rules]

# THRESHOLD FLAVOURS
# RVT comes first because the first library read sets the units and the tie and hold cells.
set flavours {R L SL}
set cell_lefs {}
foreach flavour $flavours {
    lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}

# LIBERTY BY CORNER
set corner_codes {slow SS fast FF typical TT}
foreach {corner code} $corner_codes {
    set libs($corner) {}
    foreach flavour $flavours {
        set vt ${flavour}VT
        lappend libs($corner) \
            [file join $lib_dir asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz] \
            [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz] \
            [file join $lib_dir asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz] \
            [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz] \
            [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib]
    }
}

# SRAM MACROS
# Each has one typical view, which stands for every corner.
set macros {fakeram7_128x64 fakeram_256x64}
set macro_lefs {}
set macro_libs {}
foreach macro $macros {
    lappend macro_lefs [file join $lef_dir $macro.lef]
    lappend macro_libs [file join $lib_dir $macro.lib]
}

# CELLS KEPT OUT
# Fractional drives crowd the pins and DFFHQx4 has no scan twin. Synthesis also
# leaves out scan flops and clock gates, which enter only by instance or by the
# scan swap.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}
set dont_use [concat $layout_dont_use SDF* ICG*]

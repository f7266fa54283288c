# PLATFORM
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_site asap7sc7p5t

# LAYOUT VIEWS
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]

# SLVT (C0, D0)
# The 1.1 GHz revision may use the SLVT flavour for logic and buffers, in
# the same footprints. Its flops, latches and clock gates stay barred, so
# that every register keeps the LVT flop that the scan swap expects. The
# other revisions read no SLVT view.
set kit_slvt [expr {[info exists ::env(REVISION)] && $::env(REVISION) in {c0 d0 d1}}]
if {$kit_slvt} {
    lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set macro_lefs [list $kit_dir/lef/fakeram7_64x28.lef]

# CELL CHOICE
# LVT is the working flavour. The RTL instantiates a few RVT cells (the clock
# gate and the scan bypass of the reset synchronizers), so every other RVT
# cell is barred.
set clock_gate_cell ICGx1_ASAP7_75t_R
set instantiated_cells [list $clock_gate_cell INVx1_ASAP7_75t_R AO22x1_ASAP7_75t_R]
set barred_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DFFL*_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_L
}
if {$kit_slvt} { lappend barred_cells DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL }
set scan_cell SDFHx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L

# TIMING VIEWS
# Macro views have only a typical corner and come last, because the first
# library read sets the units.
proc kit_libraries {corner} {
    set dir $::kit_lib_dir
    set tag [string toupper $corner]
    set files {}
    foreach group {AO_LVT_%s_nldm_211120.lib.gz INVBUF_LVT_%s_nldm_220122.lib.gz
                   OA_LVT_%s_nldm_211120.lib.gz SIMPLE_LVT_%s_nldm_211120.lib.gz
                   SEQ_LVT_%s_nldm_220123.lib SEQ_RVT_%s_nldm_220123.lib
                   AO_RVT_%s_nldm_211120.lib.gz INVBUF_RVT_%s_nldm_220122.lib.gz} {
        lappend files $dir/asap7sc7p5t_[format $group $tag]
    }
    if {$::kit_slvt} {
        foreach group {AO_SLVT_%s_nldm_211120.lib.gz INVBUF_SLVT_%s_nldm_220122.lib.gz
                       OA_SLVT_%s_nldm_211120.lib.gz SIMPLE_SLVT_%s_nldm_211120.lib.gz} {
            lappend files $dir/asap7sc7p5t_[format $group $tag]
        }
    }
    lappend files $dir/fakeram7_64x28.lib
    return $files
}

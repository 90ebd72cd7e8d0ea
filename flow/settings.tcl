# ============================================================================
# settings.tcl : kit and stage settings shared by every level
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set level        $::env(LEVEL)
set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set report_dir   $build_dir/reports
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ============================================================================
# Libraries
# ============================================================================

# LVT comes first: it gives the flip-flops, tie cells and clock buffers
set vt_flavors   {L R SL}
set primary_vt   L
set corner_tags  {slow SS fast FF typical TT}

foreach {corner tag} $corner_tags {
    set cell_libs($corner) {}
    foreach vt $vt_flavors {
        lappend cell_libs($corner) \
            $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
}

# The fakeram views exist at one corner only
set kit_srams {fakeram_256x64 fakeram_256x128 fakeram7_64x256}

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# ============================================================================
# Synthesis
# ============================================================================

set flop_lib        $lib_dir/asap7sc7p5t_SEQ_${primary_vt}VT_SS_nldm_220123.lib
set tie_high        [list TIEHIx1_ASAP7_75t_${primary_vt} H]
set tie_low         [list TIELOx1_ASAP7_75t_${primary_vt} L]
set pass_buffer     [list BUFx2_ASAP7_75t_${primary_vt} A Y]
set abc_driver      BUFx2_ASAP7_75t_${primary_vt}
set abc_load_ff     3.898

# Small drives and the kit's congestion list stay out, as do flops without a
# scan twin (DFFHQx4 above all), latches, scan flops and clock gates.
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    ICG*
    DFFHQx4_*
    DFFLQ*
    DFFASRHQNx1_*
    DHLx*
    DLLx*
}

# ============================================================================
# Floorplan and placement
# ============================================================================

set place_site      asap7sc7p5t
set row_height      0.270
set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25
set macro_row_halo  2.0
set row_min_width   4.0
set keepout_width   5.0
set target_density  0.62
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set max_chain_length 250

# ============================================================================
# Power grid
# ============================================================================

set followpin_width 0.018
set m5_strap_width  0.120
set m5_strap_pitch  5.400
set m6_strap_width  0.288
set m6_strap_pitch  5.400

# ============================================================================
# Clock tree
# ============================================================================

set clock_buffer_drives    {4 8 12}
set clock_cluster_size     20
set clock_cluster_diameter 40

# Hold is repaired to 8 ps, which covers the 4 to 6 ps by which a block's
# hold reads worse in the flat assembly than alone. At 12 ps the
# packetizer's hold buffers took 11.7% of its cell area.
set hold_margin            8

# A cap on the count of hold buffers against all instances. The area share,
# which the target limits to 10%, is checked after each repair.
set hold_buffer_percent    40

# ============================================================================
# Routing and finish
# ============================================================================

set routing_adjustment     0.25
set rcx_rules              $platform_dir/rcx_patterns.rules
set klayout_tech           $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach vt $vt_flavors {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

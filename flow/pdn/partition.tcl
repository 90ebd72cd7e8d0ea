# ============================================================================
# partition.tcl : partition grid, M1 to M6
# ============================================================================

# The M6 straps are the partition's supply pins, where the top's M7 straps
# land. M5 straps cross the SRAMs' M4 rails.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M6

add_pdn_stripe -grid core_grid -layer M1 -width $followpin_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $followpin_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core_grid -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters \
    -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_connect -grid sram_grid -layers {M4 M5}

# ============================================================================
# top.tcl : top grid, M1 to M9, joined to the partitions on M7
# ============================================================================

# The rails of the corridor and the columns rise straight to the M7 straps,
# which cross every partition and land on its M6 straps. M8 and M9 carry
# the supply across the die from the bumps, which stand over the M9 strap
# pairs (scripts/ir_sources.tcl reads the M9 stripe below), so a new M9
# pitch or offset moves the feed points too.
#
# M8 and M9 carry no signals, so their pairs stand every 7.2 um, three to
# each 21.6 um of the bump plan. At 21.6 um the packetizer, which draws
# 46 mA at one node of the analysis, read 2.55 % of drop against 2 %.
set m7_strap_width 0.544
set m7_strap_pitch 10.800
set m89_strap_width 1.600
set m89_strap_pitch 7.200

define_pdn_grid -name core_grid -voltage_domains CORE -pins M9

add_pdn_stripe -grid core_grid -layer M1 -width $followpin_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $followpin_width -followpins
add_pdn_stripe -grid core_grid -layer M7 -width $m7_strap_width -spacing 0.256 -pitch $m7_strap_pitch -offset 1.000
add_pdn_stripe -grid core_grid -layer M8 -width $m89_strap_width -spacing 0.800 -pitch $m89_strap_pitch -offset 4.000
add_pdn_stripe -grid core_grid -layer M9 -width $m89_strap_width -spacing 0.800 -pitch $m89_strap_pitch -offset 4.000

add_pdn_connect -grid core_grid -layers {M1 M2}

# The cut pitch holds for every cut layer of the M2 to M7 stack. Without
# it the V6 cuts stand 34 nm apart, against the deck's 45 nm. Two cuts a
# layer, as under the partitions' 120 nm M5 straps: with the strap's full
# seven, each rail crossing put a 0.5 um pad on M3 to M6, so the cells
# under an M7 strap had no M3 track across their rails, and the routed
# top of ab4a752 kept two shorts of VSS on M3 there (_05345_ and net2107
# at x 121.7 to 122.0 um) through the route stage's 20 iterations and
# the eco stage's reroutes of those nets.
add_pdn_connect -grid core_grid -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core_grid -layers {M7 M8}

# pdngen's default via arrays break the deck's cut spacing between M8 and M9
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# The partitions' M6 straps join the M7 straps. The cut pitch keeps V6
# cuts 45 nm apart, which the default arrays do not.
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells $partitions -halo {0 0 0 0}
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch 0.078

# The gain table's M4 rails are strapped on M5 and M6 over the macro, and
# the M6 straps meet the M7 straps.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters \
    -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_stripe -grid sram_grid -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 1.000
add_pdn_stripe -grid sram_grid -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 1.000

# The partitions' GDS hold a via cell VIA45_1_2_58_58 with 24 nm M4 pads,
# and the GDS merge joins cells of one name, so a top via of that name with
# the table's 96 nm pads put that pad on every V4 of the partitions
# (M4.W.3). The cut pitch gives the table's vias a name of their own. At
# 0.078 two cuts no longer fit the 120 nm strap, and pdngen then leaves the
# table's rails unconnected without a message.
add_pdn_connect -grid sram_grid -layers {M4 M5} -cut_pitch 0.060
add_pdn_connect -grid sram_grid -layers {M5 M6}
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch 0.078

# M8 and M9 have no resistance in the kit's RC set, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

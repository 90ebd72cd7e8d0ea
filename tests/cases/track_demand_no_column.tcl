# ============================================================================
# track_demand_no_column.tcl : placed lane without its east bank SRAM
# ============================================================================

source flow/scripts/open.tcl
read_db $build_dir/4_global_place.odb

set block  [ord::get_db_block]
set die    [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && ([$box xMin] + [$box xMax]) / 2 > $middle} {
        odb::dbInst_destroy $inst
    }
}

file mkdir build/tests
write_db build/tests/track_demand_no_column.odb

# ============================================================================
# moved_pin.tcl : placed lane with one block pin moved to the south edge
# ============================================================================

source flow/scripts/open.tcl
read_db $build_dir/4_global_place.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set x     [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name blk_valid -layer M5 -location [list $x 0.15] -pin_size {0.024 0.3} -placed_status

file mkdir build/tests
write_db build/tests/moved_pin.odb

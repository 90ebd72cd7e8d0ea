# ============================================================================
# too_few_chains.tcl : placed lane with four scan port pairs left
# ============================================================================

source flow/scripts/open.tcl
read_db $build_dir/5_place.odb

set block [ord::get_db_block]
for {set chain 4} {$chain < $scan_chains} {incr chain} {
    odb::dbBTerm_destroy [$block findBTerm "scan_in\[$chain\]"]
    odb::dbBTerm_destroy [$block findBTerm "scan_out\[$chain\]"]
}

set scratch build/scan/tests/too_few_chains/build/vcp_lane
file mkdir $scratch
write_db $scratch/5_place.odb

# ============================================================================
# meta_end.tcl : chain into scan_out[3] ending on a meta flop
# ============================================================================

source flow/scripts/open.tcl
source flow/scripts/scan_check.tcl
read_db $build_dir/6_scan.odb

set block  [ord::get_db_block]
set buffer [[lindex [[[$block findBTerm {scan_out[3]}] getNet] getITerms] 0] getInst]
foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set last [$iterm getInst]
    }
}
$last rename u_test_sync.meta

check_scan_chains

# ============================================================================
# unconnected_port.tcl : stitched lane with scan_out[5] cut from its chain
# ============================================================================

source flow/scripts/open.tcl
source flow/scripts/scan_check.tcl
read_db $build_dir/6_scan.odb

set block  [ord::get_db_block]
set buffer [[lindex [[[$block findBTerm {scan_out[5]}] getNet] getITerms] 0] getInst]
[$buffer findITerm A] disconnect

check_scan_chains

# ============================================================================
# joined_chains.tcl : stitched lane with chains 0 and 1 joined
# ============================================================================

source flow/scripts/open.tcl
source flow/scripts/scan_check.tcl
read_db $build_dir/6_scan.odb

# Ports of chains 0 and 1 from the stage's chain list
set handle [open $build_dir/6_scan_chains.txt]
set first_chain  [regexp -all -inline {\S+} [gets $handle]]
set second_chain [regexp -all -inline {\S+} [gets $handle]]
close $handle

# The end of chain 0 feeds the first flop of chain 1 instead of its port
set block  [ord::get_db_block]
set buffer [[lindex [[[$block findBTerm [lindex $first_chain 3]] getNet] getITerms] 0] getInst]
set end    [[$buffer findITerm A] getNet]
[$buffer findITerm A] disconnect
foreach iterm [[[$block findBTerm [lindex $second_chain 2]] getNet] getITerms] {
    $iterm disconnect
    $iterm connect $end
}

check_scan_chains

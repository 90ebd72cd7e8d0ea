# ============================================================================
# scan_out_logic.tcl : stitched top with logic behind a scan-out repeater
# ============================================================================

source flow/scripts/open.tcl
source flow/scripts/scan_check.tcl
read_db $build_dir/6_scan.odb
set block [ord::get_db_block]

# The first corridor repeater of a top chain's scan-out wire takes one more
# load: the input of the first inverter by name
set repeater [$block findInst scan_out_corridor_0]
if {$repeater eq "NULL"} {
    error "scan_out_logic: the top has no scan-out corridor repeater"
}
set inverters [lsort [lmap inst [$block getInsts] {
    if {![string match INV* [[$inst getMaster] getName]]} continue
    $inst getName
}]]
set load [[$block findInst [lindex $inverters 0]] findITerm A]
$load disconnect
$load connect [[$repeater findITerm Y] getNet]

check_scan_chains

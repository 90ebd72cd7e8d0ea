# ============================================================================
# macro_overlap.tcl : one bank SRAM moved onto the other
# ============================================================================

source flow/scripts/open.tcl
read_db $build_dir/4_global_place.odb

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks $inst
    }
}
lassign $banks first second
set box [$first getBBox]
$second setPlacementStatus PLACED
$second setOrient [$first getOrient]
$second setLocation [expr {[$box xMin] + 2000}] [$box yMin]
$second setPlacementStatus FIRM

check_macros

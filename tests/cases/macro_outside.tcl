# ============================================================================
# macro_outside.tcl : bank SRAM moved past the core's east edge
# ============================================================================

source flow/scripts/open.tcl
read_db $build_dir/4_global_place.odb

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bank $inst
    }
}
$bank setPlacementStatus PLACED
$bank setLocation [expr {[[$block getCoreArea] xMax] - 1000}] [[$bank getBBox] yMin]
$bank setPlacementStatus FIRM

check_macros

# ============================================================================
# crossing_moved_cell.tcl : placed top with one load moved past u_lane0
# ============================================================================

source flow/scripts/open.tcl
read_db $build_dir/5_place.odb

set block [ord::get_db_block]
set lane  [[$block findInst u_lane0] getBBox]
set moved ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box xMax] > [$lane xMin] || [$box yMax] >= [$lane yMax]} continue
    set moved $inst
    break
}
if {$moved eq ""} {
    error "no placed cell west of u_lane0 below the corridor"
}
$moved setLocation [expr {[$lane xMax] + 60000}] [[$moved getBBox] yMin]
puts "crossing_moved_cell: [$moved getName] moved east of u_lane0"

file mkdir build/tests
write_db build/tests/crossing_moved_cell.odb

# ============================================================================
# repeat_moved_cell.tcl : one cell of a stage's output moved a site
# ============================================================================

# Run after the stage in the second run of scripts/repeat_check.sh, which
# must then fail on this cell
read_db $::env(REPEAT_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 54}] $y
    $inst setPlacementStatus $status
    puts "repeat_moved_cell: [$inst getName] moved from ($x, $y) one site east"
    break
}
if {![info exists x]} {
    error "repeat_moved_cell: no placed cell in $::env(REPEAT_DB)"
}

write_db $::env(REPEAT_DB)

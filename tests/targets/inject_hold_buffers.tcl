# ============================================================================
# inject_hold_buffers.tcl : database with hold buffers over the limit
# ============================================================================

# Delay cells named as repair_timing -hold names them (or as HOLD_PREFIX
# gives, eco_hold for the eco stage's) are added, placed, until they take
# 12% of the standard-cell area.
set prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]
read_db $::env(SOURCE_DB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
if {$buffer eq "NULL"} {
    error "the database has no HB4xp67_ASAP7_75t_R"
}

set cell_area 0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(0.12 * $cell_area / (0.88 * $buffer_area)))}]

set core [$block getCoreArea]
for {set index 0} {$index < $count} {incr index} {
    set instance [odb::dbInst_create $block $buffer $prefix[expr {900000 + $index}]]
    $instance setLocation [$core xMin] [$core yMin]
    $instance setPlacementStatus PLACED
}

write_db $::env(OUTPUT_DB)
puts "inject_hold_buffers: $count hold buffers added to $cell_area um2 of cells"

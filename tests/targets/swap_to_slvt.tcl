# ============================================================================
# swap_to_slvt.tcl : database with its cells swapped to SLVT
# ============================================================================

# Every cell that has an SLVT twin of the same footprint takes it
read_db $::env(SOURCE_DB)
set database [ord::get_db]
set swapped 0
foreach instance [[ord::get_db_block] getInsts] {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$instance getMaster] getName] -> base]} continue
    set twin [$database findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$instance swapMaster $twin]} {
        incr swapped
    }
}
if {!$swapped} {
    error "no cell has an SLVT twin"
}

write_db $::env(OUTPUT_DB)
puts "swap_to_slvt: $swapped cells swapped to SLVT"

# ============================================================================
# unconnected_supply.tcl : bank SRAM with its VDD pin off the net
# ============================================================================

source flow/scripts/open.tcl
read_db $build_dir/3_pdn.odb

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bank $inst
    }
}
[$bank findITerm VDD] disconnect

check_supply_pins

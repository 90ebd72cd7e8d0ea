# ============================================================================
# pdn.tcl : supply nets and power grid
# ============================================================================

source flow/scripts/open.tcl
open_stage 2_floorplan

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Grid
# ============================================================================

source flow/pdn/$level_kind.tcl
pdngen

# ============================================================================
# Checks
# ============================================================================

check_supply_pins
check_power_grid -net VDD -error_file $report_dir/3_pdn_vdd.rpt
check_power_grid -net VSS -error_file $report_dir/3_pdn_vss.rpt

save_stage 3_pdn

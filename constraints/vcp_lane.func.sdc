# ============================================================================
# vcp_lane.func.sdc : lane partition, functional mode
# ============================================================================

# ============================================================================
# Clock
# ============================================================================

set core_period 941

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Scan shift is a mode of its own, so the functional mode holds scan_en low
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank SRAMs have a typical view only, so their delays carry 10% each
# way and their setup and hold checks grow by 10%
set bank_srams [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $bank_srams
set_timing_derate -late  1.10 -cell_delay $bank_srams
set_timing_derate -early 1.10 -cell_check $bank_srams
set_timing_derate -late  1.10 -cell_check $bank_srams

# ============================================================================
# Drivers and loads
# ============================================================================

# Timing views are written without a driving cell, which the model would
# otherwise count into every arc from the clock port.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ============================================================================
# Corridor ports
# ============================================================================

# Every signal port meets a register station of the top in the corridor.
# A hop from a station to a lane register, or back, is split as follows:
#   station clock-to-output or setup           60 ps
#   up to 100 um of buffered corridor wire     130 ps
#   spread between partition clock pins       20 ps
#   margin for the top's repair                72 ps
#   share of the top                           282 ps (30% of the period)
# The lane keeps the other 70%, less uncertainty, between its register and
# the pin.
set station_budget [expr {0.30 * $core_period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set station_inputs [get_ports {
    vis_valid vis_data* vis_gain* vis_tile* vis_last vis_abort
    blk_credit
    cfg_*
}]
set station_outputs [get_ports {
    vis_ready
    blk_valid blk_data* blk_exp* blk_tile* blk_pair*
    sts_*
}]

set_input_delay  {*}$outside -max $station_budget $station_inputs
set_input_delay  {*}$outside -min 0               $station_inputs
set_output_delay {*}$outside -max $station_budget $station_outputs
set_output_delay {*}$outside -min 0               $station_outputs

# The top keeps one reset station per partition beside its core_rst_n pin,
# so the reset takes 15%: the station's clock-to-output (60 ps), under 30 um
# of wire (30 ps) and 51 ps of margin. The rest of the period feeds the
# reset tree.
set reset_budget [expr {0.15 * $core_period}]

set_input_delay  {*}$outside -max $reset_budget [get_ports core_rst_n]
set_input_delay  {*}$outside -min 0             [get_ports core_rst_n]

# ============================================================================
# Scan ports
# ============================================================================

set scan_budget [expr {0.25 * $core_period}]

set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]

# ============================================================================
# vcp_packetizer.func.sdc : packetizer partition, functional mode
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

# The queue SRAMs have a typical view only, so their delays carry 10% each
# way and their setup and hold checks grow by 10%
set queue_srams [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay $queue_srams
set_timing_derate -late  1.10 -cell_delay $queue_srams
set_timing_derate -early 1.10 -cell_check $queue_srams
set_timing_derate -late  1.10 -cell_check $queue_srams

# ============================================================================
# Drivers and loads
# ============================================================================

# Timing views are written without a driving cell, which the model would
# otherwise count into every arc from the clock port.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ============================================================================
# Block beats and credits
# ============================================================================

# Block beats arrive from the top's corridor stations and credits return to
# them. A hop between a station and a packetizer register is split as:
#   station clock-to-output or setup           60 ps
#   up to 100 um of buffered corridor wire     130 ps
#   spread between partition clock pins       20 ps
#   margin for the top's repair                72 ps
#   share of the top                           282 ps (30% of the period)
set station_budget [expr {0.30 * $core_period}]

set station_inputs [get_ports {
    blk0_valid blk0_data* blk0_exp* blk0_tile* blk0_pair*
    blk1_valid blk1_data* blk1_exp*
    blk2_valid blk2_data* blk2_exp*
    blk3_valid blk3_data* blk3_exp*
    cfg_*
}]
set station_outputs [get_ports {blk0_credit blk1_credit blk2_credit blk3_credit sts_*}]

set_input_delay  {*}$outside -max $station_budget $station_inputs
set_input_delay  {*}$outside -min 0               $station_inputs
set_output_delay {*}$outside -max $station_budget $station_outputs
set_output_delay {*}$outside -min 0               $station_outputs

# The top keeps one reset station per partition beside its core_rst_n pin,
# so the reset takes 15%: the station's clock-to-output (60 ps), under 30 um
# of wire (30 ps) and 51 ps of margin. The rest of the period feeds the
# reset tree and the gate on the egress outputs.
set reset_budget [expr {0.15 * $core_period}]

set_input_delay  {*}$outside -max $reset_budget [get_ports core_rst_n]
set_input_delay  {*}$outside -min 0             [get_ports core_rst_n]

# ============================================================================
# Egress link
# ============================================================================

# The egress pins face the top's eg_ pins across the corridor. The top's
# 470 ps budget plus about 30 um of buffered wire over the corridor (30 ps)
# gives 500 ps at the partition pins.
set egress_budget 500

set_input_delay  {*}$outside -max $egress_budget [get_ports eg_credit]
set_input_delay  {*}$outside -min 0              [get_ports eg_credit]
set_output_delay {*}$outside -max $egress_budget [get_ports {eg_valid eg_sop eg_eop eg_data* eg_active}]
set_output_delay {*}$outside -min 0              [get_ports {eg_valid eg_sop eg_eop eg_data* eg_active}]

# ============================================================================
# Scan ports
# ============================================================================

set scan_budget [expr {0.25 * $core_period}]

set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]

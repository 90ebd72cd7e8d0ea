# ============================================================================
# vcp_lane.shift.sdc : lane partition, scan shift
# ============================================================================

# ============================================================================
# Clock
# ============================================================================

set core_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Shift holds scan_en high so every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]

# The reset stays inactive through shift so the chains are not cleared
set_case_analysis 1 [get_ports core_rst_n]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Ports
# ============================================================================

set port_budget [expr {0.25 * $core_period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set data_inputs [get_ports {
    core_rst_n
    vis_valid vis_data* vis_gain* vis_tile* vis_last vis_abort
    blk_credit
    cfg_*
    scan_en scan_in*
}]
set data_outputs [get_ports {
    vis_ready
    blk_valid blk_data* blk_exp* blk_tile* blk_pair*
    sts_*
    scan_out*
}]

set_input_delay  {*}$outside -max $port_budget $data_inputs
set_input_delay  {*}$outside -min 0            $data_inputs
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0            $data_outputs

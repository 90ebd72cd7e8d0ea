# ============================================================================
# vcp_top.shift.sdc : top level, scan shift
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

set core_period   10000
set fabric_period 10000

create_clock -name core_clk -period $core_period   [get_ports core_clk]
create_clock -name fab_clk  -period $fabric_period [get_ports fab_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks fab_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Shift holds scan_en high so every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]

# Both resets stay inactive through shift so the chains are not cleared
set_case_analysis 1 [get_ports {core_rst_n fab_rst_n}]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The gain table has a typical view only, so its delays carry 10% each way
# and its setup and hold checks grow by 10%
set gain_sram [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $gain_sram
set_timing_derate -late  1.10 -cell_delay $gain_sram
set_timing_derate -early 1.10 -cell_check $gain_sram
set_timing_derate -late  1.10 -cell_check $gain_sram

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# An output port has no transition limit of its own, so repair left the
# west-edge scan_out wires at up to about 1 ns at SS. Every output takes
# the kit's 320 ps, the limit that the neighbours' inputs are held to.
set_max_transition 320 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fab_clk]

# ============================================================================
# Ports
# ============================================================================

# Every port takes a quarter of the period of its own clock. The top's last
# chain is its fabric-domain chain.
set core_budget   [expr {0.25 * $core_period}]
set fabric_budget [expr {0.25 * $fabric_period}]

set fabric_chain    [expr {[llength [get_ports scan_in*]] - 1}]
set fabric_scan_in  [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_out [get_ports "scan_out\[$fabric_chain\]"]

set core_inputs [get_ports {
    core_rst_n
    dump_valid dump_data* dump_last dump_tile*
    eg_credit
    scan_en scan_in[*]
}]
set core_outputs [get_ports {
    dump_ready
    eg_valid eg_sop eg_eop eg_data* eg_active
    scan_out[*]
}]
set core_inputs  [lsearch -all -inline -not -exact $core_inputs  $fabric_scan_in]
set core_outputs [lsearch -all -inline -not -exact $core_outputs $fabric_scan_out]

set fabric_inputs [concat [get_ports {
    fab_rst_n
    ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready
}] $fabric_scan_in]
set fabric_outputs [concat [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}] $fabric_scan_out]

set_input_delay  {*}$core_outside   -max $core_budget   $core_inputs
set_input_delay  {*}$core_outside   -min 0              $core_inputs
set_output_delay {*}$core_outside   -max $core_budget   $core_outputs
set_output_delay {*}$core_outside   -min 0              $core_outputs
set_input_delay  {*}$fabric_outside -max $fabric_budget $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0              $fabric_inputs
set_output_delay {*}$fabric_outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$fabric_outside -min 0              $fabric_outputs

# ============================================================================
# Control port crossings
# ============================================================================

set crossing_bound 941

set fabric_to_core [get_pins {
    u_bridge_core.u_request_sync.meta*/D
    u_bridge_core.u_fab_reset_sync.meta*/D
    command_write*/D
    command_address*/D
}]
set core_to_fabric [get_pins {
    u_bridge_fabric.u_acknowledge_sync.meta*/D
    u_bridge_fabric.u_core_reset_sync.meta*/D
    ahb_hrdata*/D
}]

# The clocks stay asynchronous in shift, so the synchronizer inputs and the
# held words of the handshake keep the functional bound of one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to $fabric_to_core
# Hold is not checked across the asynchronous clocks
set_false_path -hold -from [get_clocks fab_clk] -to $fabric_to_core

# Core to fabric crossings keep the same bound as in the functional mode
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_fabric
# Hold is not checked across the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to $core_to_fabric

# ============================================================================
# vcp_top.func.sdc : top level, functional mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

set core_period   941
set fabric_period 2000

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

# Scan shift is a mode of its own, so the functional mode holds scan_en low
set_case_analysis 0 [get_ports scan_en]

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
# Dump bus
# ============================================================================

set dump_budget 376

set_input_delay  {*}$core_outside -max $dump_budget [get_ports {dump_valid dump_data* dump_last dump_tile*}]
set_input_delay  {*}$core_outside -min 0            [get_ports {dump_valid dump_data* dump_last dump_tile*}]
set_output_delay {*}$core_outside -max $dump_budget [get_ports dump_ready]
set_output_delay {*}$core_outside -min 0            [get_ports dump_ready]

# ============================================================================
# Egress link
# ============================================================================

set egress_budget 470

set_input_delay  {*}$core_outside -max $egress_budget [get_ports eg_credit]
set_input_delay  {*}$core_outside -min 0              [get_ports eg_credit]
set_output_delay {*}$core_outside -max $egress_budget [get_ports {eg_valid eg_sop eg_eop eg_data* eg_active}]
set_output_delay {*}$core_outside -min 0              [get_ports {eg_valid eg_sop eg_eop eg_data* eg_active}]

# ============================================================================
# AHB-Lite port and fabric reset
# ============================================================================

# fab_rst_n is released in step with fab_clk, as AHB systems do, so it takes
# the AHB budget.
set ahb_budget 1000

set ahb_inputs [get_ports {
    ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready
    fab_rst_n
}]

set_input_delay  {*}$fabric_outside -max $ahb_budget $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0           $ahb_inputs
set_output_delay {*}$fabric_outside -max $ahb_budget [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric_outside -min 0           [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# ============================================================================
# Scan ports
# ============================================================================

# The top's last chain is its fabric-domain chain; every other chain is
# clocked by core_clk.
set core_scan_budget   [expr {0.25 * $core_period}]
set fabric_scan_budget [expr {0.25 * $fabric_period}]

set fabric_chain    [expr {[llength [get_ports scan_in*]] - 1}]
set fabric_scan_in  [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_out [get_ports "scan_out\[$fabric_chain\]"]

set core_scan_inputs  [get_ports {scan_en scan_in[*]}]
set core_scan_outputs [get_ports {scan_out[*]}]
set core_scan_inputs  [lsearch -all -inline -not -exact $core_scan_inputs  $fabric_scan_in]
set core_scan_outputs [lsearch -all -inline -not -exact $core_scan_outputs $fabric_scan_out]

set_input_delay  {*}$core_outside   -max $core_scan_budget   $core_scan_inputs
set_input_delay  {*}$core_outside   -min 0                   $core_scan_inputs
set_output_delay {*}$core_outside   -max $core_scan_budget   $core_scan_outputs
set_output_delay {*}$core_outside   -min 0                   $core_scan_outputs
set_input_delay  {*}$fabric_outside -max $fabric_scan_budget $fabric_scan_in
set_input_delay  {*}$fabric_outside -min 0                   $fabric_scan_in
set_output_delay {*}$fabric_outside -max $fabric_scan_budget $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0                   $fabric_scan_out

# ============================================================================
# Core reset
# ============================================================================

set_input_delay -clock core_clk 0 [get_ports core_rst_n]

# core_rst_n is asserted at any time and only reaches the reset synchronizer.
# Its wire to the first stage is bounded to one core period, and hold is not
# checked, since the synchronizer takes either edge a cycle late.
set_max_delay $core_period -ignore_clock_latency \
    -from [get_ports core_rst_n] -to [get_pins {u_reset.u_reset_sync.meta*/D}]
# Hold is cut on the same asynchronous path
set_false_path -hold -from [get_ports core_rst_n]

# ============================================================================
# Control port crossings
# ============================================================================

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

# Fabric to core: the request and the fabric reset state enter two-flop
# synchronizers, and the address, write flag and write data stay held while
# the request is up, so the core captures them a synchronizer delay later.
# Each path is bounded to one core period so that the held word settles
# before it is captured.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to $fabric_to_core
# Hold is not checked across the asynchronous clocks
set_false_path -hold -from [get_clocks fab_clk] -to $fabric_to_core

# Core to fabric: the acknowledge and the core reset state enter two-flop
# synchronizers, and the read data stays held while the acknowledge is up.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_fabric
# Hold is not checked across the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to $core_to_fabric

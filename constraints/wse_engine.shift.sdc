# wse_engine scan shift mode

# Clocks
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name axi_clk -period 5000 [get_ports axi_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Allow for up to 20 ps of skew between the core_clk and axi_clk pins, in either direction, which the integration
# level must keep at both corners. It adds to the uncertainty of every path between the two clocks.
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
  set_clock_uncertainty -setup 45 -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold 28 -from [get_clocks $launch] -to [get_clocks $capture]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en high so that every flop shifts SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it is used at every corner with twice the usual margin. Both of its checks are
# made longer, since an early derate below 1 would shorten the hold requirement.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set axi_arrival [at_mean_arrival axi_clk]

# Scan
# The tester drives and strobes the chains at 200 MHz. A fifth of the period is left to it on each side.
set_input_delay {*}$core_arrival -max 1000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The tester holds the functional inputs and ignores the outputs while shifting. They keep their functional budgets so
# that no port is left unconstrained in this mode.
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_arrival -max 375 $stream_in
set_input_delay {*}$core_arrival -min 0 $stream_in
set_input_delay {*}$core_arrival -max 330 [get_ports m_axis_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports m_axis_tready]
set_input_delay {*}$core_arrival -max 150 [get_ports core_rst_n]
set_input_delay {*}$core_arrival -min 0 [get_ports core_rst_n]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_arrival -max 330 $core_out
set_output_delay {*}$core_arrival -min 0 $core_out

set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axi_arrival -max 830 $axil_in
set_input_delay {*}$axi_arrival -min 0 $axil_in
set_output_delay {*}$axi_arrival -max 830 $axil_out
set_output_delay {*}$axi_arrival -min 0 $axil_out
set_input_delay {*}$axi_arrival -max 500 [get_ports axi_rst_n]
set_input_delay {*}$axi_arrival -min 0 [get_ports axi_rst_n]

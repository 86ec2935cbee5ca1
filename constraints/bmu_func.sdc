# bmu functional mode

# Core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode: the clock mux selects clk_core and test_clk reaches no register.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan shift is off, so the scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports test_scan_en]
# Functional mode: the MBIST collars pass the functional memory inputs.
set_case_analysis 0 [get_ports test_mbist_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry 10% each way.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram_32x46 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Host interface, a NoC crossing away
set host_in [get_ports {s_axis_host_tdata[*] s_axis_host_tkeep[*] s_axis_host_tlast s_axis_host_tvalid m_axis_cpl_tready}]
set host_out [get_ports {s_axis_host_tready m_axis_cpl_tdata[*] m_axis_cpl_tlast m_axis_cpl_tvalid}]
set_input_delay {*}$core -max 500 $host_in
set_input_delay {*}$core -min 0 $host_in
set_output_delay {*}$core -max 500 $host_out
set_output_delay {*}$core -min 0 $host_out

# Link interfaces, beside the MACs
set link_in [get_ports {s_axis_ev*_tdata[*] s_axis_ev*_tvalid m_axis_tx*_tready}]
set link_out [get_ports {m_axis_tx*_tdata[*] m_axis_tx*_tkeep[*] m_axis_tx*_tlast m_axis_tx*_tvalid s_axis_ev*_tready}]
set_input_delay {*}$core -max 400 $link_in
set_input_delay {*}$core -min 0 $link_in
set_output_delay {*}$core -max 400 $link_out
set_output_delay {*}$core -min 0 $link_out

# Scan data ports, from and to the chip's test controller
# The chains' ports carry no data in this mode but still reach the first and last flop of each chain. They get
# 45% of the period, as the test interface has in shift mode.
set scan_in [get_ports {test_scan_in[*]}]
set scan_out [get_ports {test_scan_out[*]}]
set_input_delay {*}$core -max 450 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 450 $scan_out
set_output_delay {*}$core -min 0 $scan_out

# Reset
# rst_core_n is asserted asynchronously and reaches only the reset synchronizer, so its path is bounded instead of clocked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n has no hold relation to clk_core, because the synchronizer retimes its release.
set_false_path -hold -from [get_ports rst_core_n]

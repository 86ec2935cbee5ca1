# bmu scan shift mode

# Test clock
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 30 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode: the clock mux selects test_clk, and clk_core reaches no register.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: the MBIST collars pass the functional memory inputs.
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
set test [at_mean_arrival test_clk]

# Test interface, 45% of test_clk from the chip's test controller
# test_scan_en has no case analysis here, so its rise before the first shift edge and its fall after the last
# are timed at every scan enable and clock-gate test enable. The capture paths are timed at test_clk with it.
set test_in [get_ports {test_scan_in[*] test_scan_en test_mode test_mbist_en}]
set test_out [get_ports {test_scan_out[*]}]
set_input_delay {*}$test -max 4500 $test_in
set_input_delay {*}$test -min 0 $test_in
set_output_delay {*}$test -max 4500 $test_out
set_output_delay {*}$test -min 0 $test_out

# Host and link interfaces
set data_in [get_ports {s_axis_host_* m_axis_cpl_tready s_axis_ev*_tdata[*] s_axis_ev*_tvalid m_axis_tx*_tready} -filter "direction == input"]
set data_out [get_ports {m_axis_cpl_* s_axis_host_tready m_axis_tx*_tdata[*] m_axis_tx*_tkeep[*] m_axis_tx*_tlast m_axis_tx*_tvalid s_axis_ev*_tready} -filter "direction == output"]
# The tester holds the functional inputs steady in this mode, so they have no budget against test_clk. They are bounded like asynchronous inputs.
set_max_delay 1000 -ignore_clock_latency -from $data_in
# The functional inputs have no hold relation to test_clk while shifting.
set_false_path -hold -from $data_in
# The functional outputs change with the shifted data and are not sampled in this mode, so they are bounded instead of clocked.
set_max_delay 1000 -ignore_clock_latency -to $data_out
# The functional outputs have no hold relation to test_clk while shifting.
set_false_path -hold -to $data_out

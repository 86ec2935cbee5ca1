# bmu hand-off case: a budget on a port the block does not have
set_input_delay 100 -clock clk_core [get_ports s_axis_host_tuser]

name,figure,value
bmu,bench_host_in_gbps,32
bmu,bench_link_out_gbps,32
bmu,bench_mbist_cycles,2568
bmu,bench_wake_to_tx_cycles,10
bmu,cell_area_um2,25495
bmu,core_area_um2,71390.7
bmu,core_aspect,1.5
bmu,die_area_um2,73765.5
bmu,excepted_endpoints,3824
bmu,exceptions,16
bmu,hold_slack_ns,-0.133259
bmu,max_delays_ns,1
bmu,period_ns,1
bmu,power_mw,206.729
bmu,setup_slack_ns,-0.27791
bmu,synth_cells,130024
bmu,timed_endpoints,223377
bmu,wire_length_um,1.98802e+06

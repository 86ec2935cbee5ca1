# bmu repair of one mode on the clock tree

set mode $::env(BMU_MODE)
set parasitics $::env(BMU_PARASITICS)
read_db build/flow/$::env(BMU_FROM).odb
set ::clock_tree_built 1
set scenes [dict create $mode {slow fast}]
source flow/corners.tcl
source flow/clocked.tcl

# Read the SDC again now that its scenes exist
# The port budgets count from the tree's mean arrival, which the SDC can find only once a scene is defined.
read_sdc -mode $mode constraints/bmu_$mode.sdc

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.0
set_wire_rc -clock -layer M5

estimate_parasitics -$parasitics
report_mode_line $::env(BMU_FROM) $mode
if {$mode ne "shift"} {
  leave_scan_inputs_to_shift
}

# Free the test enables while shifting
# test_mbist_en and test_mode are held by case analysis in every mode, and test_scan_en in func and mbist, so
# no other session buffers their nets. Freed here, the three nets are buffered, and the scan enable's rise and
# fall, the scan paths and the capture paths all get setup and hold repair at test_clk. test_mode selects the clock mux, and only test_clk is defined in this mode, so freeing it
# changes no clock. test_clk's own wire from its south pin to the mux is a clock net, which repair_design
# leaves alone: repair_clock_nets buffers it (route-1 read 514 ps of slew at the mux's test_clk pin).
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {test_scan_en test_mbist_en test_mode}]
  repair_design
  repair_clock_nets
}

# Repair setup at the slow corner and hold at the fast corner
# BMU_SETUP_MAX_ITER caps the setup repair's iterations. In route-2's mbist session the first 329 of them took the
# worst slack from -148.8 to -30.8 ps, and the remaining ones gained 2.2 ps in a session of 45 minutes.
set setup_options {}
if {[info exists ::env(BMU_SETUP_MAX_ITER)] && $::env(BMU_SETUP_MAX_ITER) ne ""} {
  lappend setup_options -max_iterations $::env(BMU_SETUP_MAX_ITER)
  puts "repair: setup capped at $::env(BMU_SETUP_MAX_ITER) iterations"
}
repair_timing -setup -skip_last_gasp -repair_tns $setup_tns_percent {*}$setup_options

# In the shift session the scan inputs get delay cells of their own (flow/scan_hold.tcl) ahead of the hold
# repair, which then sees only the other endpoints. On route-2's tree the scan inputs took repair_timing more
# than 81 minutes; on its database, without the enables' buffers, three rounds of delay cells took 100 s.
if {$mode eq "shift"} {
  source flow/scan_hold.tcl
  scan_hold_delay $scan_hold_cell $hold_margin $scan_hold_rounds
  leave_scan_inputs_to_shift
}
repair_timing -hold -hold_margin $hold_margin
if {$mode eq "shift"} {
  restore_scan_inputs
}

# Legalize, and reroute the nets that moved
if {$parasitics eq "global_routing"} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file build/flow/reports/$::env(BMU_TO)_congestion.rpt
} else {
  detailed_placement
}
check_placement -verbose

estimate_parasitics -$parasitics
report_mode_line $::env(BMU_TO) $mode
write_db build/flow/$::env(BMU_TO).odb

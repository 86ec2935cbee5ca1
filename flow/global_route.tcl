# bmu global routing

read_db build/flow/4_cts.odb
set ::clock_tree_built 1
set scenes {func {slow fast}}
source flow/corners.tcl
source flow/clocked.tcl

# Read the SDC again now that its scenes exist
# The port budgets count from the tree's mean arrival, which the SDC can find only once a scene is defined.
read_sdc -mode func constraints/bmu_func.sdc
file mkdir build/flow/reports

# Routing layers
# M7 gets no capacity adjustment, because its reserved tracks are routing blockages that the router counts.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.0

# Route
# Without -allow_congestion the router stops with an error when overflow remains. Pin access is left to the
# detailed router, which computes it afresh. As a step of its own here it had not ended after 8 minutes on 4 threads.
# BMU_GRT_ALLOW_CONGESTION=1 lets a pass go on to detailed routing with the overflow that is left, which the
# log and the congestion report then give; without it any overflow stops the stage.
set congestion_option {}
if {[info exists ::env(BMU_GRT_ALLOW_CONGESTION)] && $::env(BMU_GRT_ALLOW_CONGESTION)} {
  set congestion_option -allow_congestion
  puts "groute: overflow allowed"
}
# BMU_GRT_ITERATIONS sets the extra rounds (default 30); a pass that allows overflow may take fewer.
set iterations 30
if {[info exists ::env(BMU_GRT_ITERATIONS)]} {
  set iterations $::env(BMU_GRT_ITERATIONS)
  puts "groute: $iterations extra rounds"
}
global_route -congestion_iterations $iterations -congestion_report_iter_step 1 {*}$congestion_option \
  -congestion_report_file build/flow/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_mode_line 5_1_grt_routed func

# Repair on the routes, then route only the changed nets
# Each repair reads the routes' parasitics on the nets it leaves alone and a placement estimate on the nets
# it makes or changes, so no move reroutes; with the routes as the source every move did (repair-4's hold
# repair: 95 minutes for 364 buffers). Routing only the changed nets keeps every other route, the clock's among
# them, where the repair read it, which a second whole route did not.
# The incremental route starts before the first change, so that the router knows each net the repairs make:
# started after them, it stopped with signal 11 in GlobalRouter::addDirtyNet (runs/closure-5.rst).
# The scan inputs get delay cells (flow/scan_hold.tcl) in func ahead of the hold repair: on closure-4's routes
# func hold read -84.4 ps at FF at frame-store scan inputs that the placement-parasitic sessions had met.
source flow/scan_hold.tcl
set setup_options {}
if {[info exists ::env(BMU_SETUP_MAX_ITER)] && $::env(BMU_SETUP_MAX_ITER) ne ""} {
  lappend setup_options -max_iterations $::env(BMU_SETUP_MAX_ITER)
  puts "groute: setup capped at $::env(BMU_SETUP_MAX_ITER) iterations"
}
# One BUFx2 a round gives about 11 ps at FF, so 30 rounds reach the -218.8 ps that repair-5's first route left
# at scan inputs between window rows, which ten rounds did not.
set grt_scan_hold_rounds 30
set start [clock seconds]
global_route -start_incremental
est::set_parasitics_src placement
repair_design
leave_scan_inputs_to_shift
repair_timing -setup -skip_last_gasp -repair_tns $setup_tns_percent {*}$setup_options
restore_scan_inputs
scan_hold_delay $scan_hold_cell $hold_margin $grt_scan_hold_rounds
leave_scan_inputs_to_shift
repair_timing -hold -hold_margin $hold_margin
restore_scan_inputs
detailed_placement
check_placement -verbose
puts "groute: repair [expr {[clock seconds] - $start}] s"

# Route the changed nets
set start [clock seconds]
global_route -end_incremental -congestion_iterations $iterations {*}$congestion_option \
  -congestion_report_file build/flow/reports/5_1_congestion_repaired.rpt
puts "groute: incremental route [expr {[clock seconds] - $start}] s"

# Delay cells on the scan inputs again, on the routes of the repaired nets
# The first pass reads placement estimates on the nets that it and the other repairs made. On repair-5's routes
# it left 534 scan inputs below the margin (worst -171.3 ps); this pass took them to none in 31 s.
estimate_parasitics -global_routing
report_mode_line 5_1_grt_first func
set start [clock seconds]
global_route -start_incremental
est::set_parasitics_src placement
scan_hold_delay $scan_hold_cell $hold_margin $grt_scan_hold_rounds
detailed_placement
global_route -end_incremental -congestion_iterations $iterations {*}$congestion_option \
  -congestion_report_file build/flow/reports/5_1_congestion_second.rpt
puts "groute: second scan-input pass [expr {[clock seconds] - $start}] s"

# Antennas
# The ASAP7 technology LEF has no antenna rules, so this check finds nothing by construction.
check_antennas -report_file build/flow/reports/5_1_antennas.rpt

estimate_parasitics -global_routing
report_design_area
report_mode_line 5_1_grt func
write_db build/flow/5_1_grt.odb

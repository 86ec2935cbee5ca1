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
proc route_all {report} {
  global iterations congestion_option
  global_route -congestion_iterations $iterations -congestion_report_iter_step 1 {*}$congestion_option \
    -congestion_report_file build/flow/reports/$report -verbose
}
route_all 5_1_congestion.rpt

# Repair slew and load on the routes, and hold at the fast corner
# Setup is left as the tree stage repaired it. Its remaining misses need RTL changes (runs/route-1.rst).
# Scan inputs are left out here: the shift session gave them delay cells of their own (flow/scan_hold.tcl).
estimate_parasitics -global_routing
report_mode_line 5_1_grt_routed func
repair_design
leave_scan_inputs_to_shift
repair_timing -hold -hold_margin $hold_margin
restore_scan_inputs
detailed_placement
check_placement -verbose

# Route again
# The whole design is routed again rather than incrementally: on route-2's overflow the incremental route after
# repair_design had not ended after 70 minutes, where a whole route with three rounds took about 15.
route_all 5_1_congestion_repaired.rpt

# Antennas
# The ASAP7 technology LEF has no antenna rules, so this check finds nothing by construction.
check_antennas -report_file build/flow/reports/5_1_antennas.rpt

estimate_parasitics -global_routing
report_design_area
report_mode_line 5_1_grt func
write_db build/flow/5_1_grt.odb

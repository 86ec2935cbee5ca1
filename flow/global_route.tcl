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

# Repair slew and load on the routes, setup at the slow corner and hold at the fast corner
# On closure-4's first route func setup fell from the tree stage's -66.9 ps to -171.2 ps, and a stage that left
# setup to the ECO stage ended at -149.8 ps, so setup is repaired here too, capped as in the tree stage
# (BMU_SETUP_MAX_ITER), before the second route takes the new cells.
# The scan inputs get delay cells first (scan_hold_routed above), in func, as in the ECO stage: on closure-4's
# routes func hold read -84.4 ps at FF at frame-store scan inputs that the placement-parasitic sessions had met,
# and the shift session, which passes no clock edge through a held-open clock gate, does not see the gated
# flops. The other hold repair then leaves the scan inputs out.
# Delay cells on the scan inputs, as flow/scan_hold.tcl puts them, with the slacks of each round read on the
# global routes and the insertions made on placement estimates: on the routes every insert_buffer reroutes its
# nets at once, and on closure-5's first try a round of 2,780 insertions had not ended after 36 minutes. Each
# cell stands at its flop, so the route that a round's reading lacks is a few um long.
proc scan_hold_routed {cell margin rounds} {
  set pins [get_pins */SI]
  if {[llength $pins] == 0} {
    error "groute: no scan input pins"
  }
  set inserted 0
  set left {}
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    estimate_parasitics -global_routing
    set left {}
    set worst 1e9
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {$slack < $margin} {
        lappend left $pin
        set worst [expr {min($worst, $slack)}]
      }
    }
    puts [format "groute: scan_hold round %d, %d scan inputs below %.1f ps, worst %.1f ps" $round [llength $left] \
      $margin [expr {[llength $left] ? $worst : 0.0}]]
    if {[llength $left] == 0 || $round > $rounds} {
      break
    }
    estimate_parasitics -placement
    foreach pin $left {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set loc [$inst getLocation]
      incr inserted
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns [lindex $loc 0]] [ord::dbu_to_microns [lindex $loc 1]]] \
        -buffer_name scan_hold_grt_$inserted -net_name scan_hold_grt_net_$inserted
    }
  }
  puts "groute: $inserted scan-input delay cells ($cell) inserted, [llength $left] scan inputs still below the margin"
}
estimate_parasitics -global_routing
report_mode_line 5_1_grt_routed func
repair_design
set setup_options {}
if {[info exists ::env(BMU_SETUP_MAX_ITER)] && $::env(BMU_SETUP_MAX_ITER) ne ""} {
  lappend setup_options -max_iterations $::env(BMU_SETUP_MAX_ITER)
  puts "groute: setup capped at $::env(BMU_SETUP_MAX_ITER) iterations"
}
leave_scan_inputs_to_shift
repair_timing -setup -skip_last_gasp -repair_tns $setup_tns_percent {*}$setup_options
restore_scan_inputs
scan_hold_routed $scan_hold_cell $hold_margin $scan_hold_rounds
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

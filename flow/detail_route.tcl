# bmu detailed routing and fill

read_db build/flow/5_1_grt.odb
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir build/flow/reports
if {![grt::have_routes]} {
  error "route: the database has no global routes"
}

# Fill
# Fill goes in before routing, so the router sees the decaps' M1 shapes. Decaps added after routing can break
# spacing to the wires.
set fill_cells {}
foreach vt {R L SL} {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Route
set_routing_layers -signal M2-M7 -clock M4-M7
# BMU_DROUTE_END_ITER caps the router's repair rounds, for a pass that must end in bounded time with the
# remaining violations reported; without it the router runs its default rounds.
set route_limit {}
if {[info exists ::env(BMU_DROUTE_END_ITER)]} {
  set route_limit [list -droute_end_iter $::env(BMU_DROUTE_END_ITER)]
  puts "route: repair rounds capped at $::env(BMU_DROUTE_END_ITER)"
}
detailed_route -output_drc build/flow/reports/5_2_route_drc.rpt -output_maze build/flow/reports/5_2_maze.log \
  -drc_report_iter_step 5 -verbose 1 {*}$route_limit
if {![design_is_routed]} {
  error "route: some nets are not routed"
}

# Antennas
# The ASAP7 technology LEF has no antenna rules, so this check finds nothing by construction.
check_antennas -report_file build/flow/reports/5_2_antennas.rpt

report_design_area
write_db build/flow/5_2_route.odb

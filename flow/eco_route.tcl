# bmu detailed routing of the ECO stage's changed nets

set started [clock seconds]
read_db build/flow/$::env(BMU_FROM).odb
set block [ord::get_db_block]
file mkdir build/flow/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# Destroy the wires of the cells named by an earlier attempt
# BMU_ACCESS_CELLS lists the cells whose pin had no access point in an earlier attempt (DRT-1231). The router
# stops there on nets that the repair did not touch (runs/eco-2.rst); every net on those cells loses its wire
# and is routed again with the changed nets.
set destroyed 0
if {[info exists ::env(BMU_ACCESS_CELLS)] && [string trim $::env(BMU_ACCESS_CELLS)] ne ""} {
  # The names are split on white space, not read as a Tcl list, because the router prints each name as the
  # database holds it, with its brackets escaped by backslashes.
  set names [regexp -all -inline {\S+} $::env(BMU_ACCESS_CELLS)]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco_route: DRT-1231 named $name, which is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  puts "eco_route: [llength $names] cells from earlier attempts, $destroyed wires destroyed"
}

# Destroy every other signal wire
# The router's first round routes every net from its guides even when most keep their wires (runs/eco-2.rst,
# runs/closure-6.rst), and with the wires kept it stopped twice in closure-6 with DRT-1231 on the scan enable
# of a flop whose nets had not changed, once in its third round. With every signal wire destroyed, the
# design is routed from the guides as in the detailed-routing stage: the untouched nets' guides are the
# global-route stage's, the changed nets' the incremental route's.
set all_destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr all_destroyed
  }
}
puts "eco_route: every other signal wire destroyed ($all_destroyed)"

# Fill
# Fill goes in before routing, as in flow/detail_route.tcl, so that the router sees the decaps' M1 shapes.
set fill_cells {}
foreach vt {R L SL} {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Route the nets without wires
# BMU_DROUTE_END_ITER caps the router's repair rounds, as in flow/detail_route.tcl.
set route_limit {}
if {[info exists ::env(BMU_DROUTE_END_ITER)] && $::env(BMU_DROUTE_END_ITER) ne ""} {
  set route_limit [list -droute_end_iter $::env(BMU_DROUTE_END_ITER)]
  puts "eco_route: repair rounds capped at $::env(BMU_DROUTE_END_ITER)"
}
detailed_route -output_drc build/flow/reports/$::env(BMU_TO)_drc.rpt \
  -output_maze build/flow/reports/$::env(BMU_TO)_maze.log -drc_report_iter_step 5 -verbose 1 {*}$route_limit
if {![design_is_routed]} {
  error "eco_route: some nets are not routed"
}
set stream [open build/flow/reports/$::env(BMU_TO)_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "eco_route: $violations routing violations left"
report_design_area
write_db build/flow/$::env(BMU_TO).odb
puts [format "eco_route: %d s" [expr {[clock seconds] - $started}]]

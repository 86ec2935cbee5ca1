# bmu MBIST repair and legalization

# Repair MBIST mode in a session of its own
# The collar inputs are constant in functional mode, so their nets get no repair there. Loading both modes
# in one session makes every buffer insertion rebuild the clock network of each mode, which does not finish.
read_db build/flow/3_1_place.odb
set scenes {mbist {slow fast}}
source flow/corners.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.0

# Repair slew, load and setup at the slow corner
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# Repair hold at the fast corner
# Clocks are still ideal, so this mainly covers the macros' 50 ps input hold. The tree will need its own pass.
repair_timing -hold
detailed_placement
check_placement -verbose

# Summary
estimate_parasitics -placement
report_design_area
foreach scene {mbist_slow mbist_fast} {
  puts [format "place: %s setup WNS %.1f ps, hold WNS %.1f ps" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
}

write_db build/flow/3_place.odb

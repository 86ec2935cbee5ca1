# bmu timing report for one mode

set mode $::env(BMU_MODE)
set stage $::env(BMU_STAGE)
read_db build/flow/$stage.odb
set scenes [dict create $mode {slow fast}]
source flow/corners.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Check the constraints
check_setup -verbose

# Setup at the slow corner, hold at the fast corner
set slow [sta::find_scene ${mode}_slow]
set fast [sta::find_scene ${mode}_fast]
puts [format "timing: %s %s setup slow WNS %.1f ps TNS %.1f ps, hold fast WNS %.1f ps TNS %.1f ps" $stage $mode \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
  [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]

# Worst paths
report_checks -path_delay max -scenes ${mode}_slow -group_path_count 20 -format end
report_checks -path_delay max -scenes ${mode}_slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes ${mode}_fast -group_path_count 20 -format end
report_checks -path_delay min -scenes ${mode}_fast -digits 1

# bmu timing report for one mode on the clock tree

set mode $::env(BMU_MODE)
set stage $::env(BMU_STAGE)
set parasitics $::env(BMU_PARASITICS)
read_db build/flow/$stage.odb
set ::clock_tree_built 1
set scenes [dict create $mode {slow fast}]
source flow/corners.tcl
source flow/clocked.tcl

# Read the SDC again now that its scenes exist
# The port budgets count from the tree's mean arrival, which the SDC can find only once a scene is defined.
read_sdc -mode $mode constraints/bmu_$mode.sdc

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Read or estimate the parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
if {$parasitics eq "extracted"} {
  foreach scene [list ${mode}_slow ${mode}_fast] {
    read_spef -corner $scene build/flow/$stage.spef
  }
} else {
  estimate_parasitics -$parasitics
}

# Check the constraints
check_setup -verbose

# Slack, skew and electrical limits
report_mode_line $stage $mode
report_clock_skew -scenes ${mode}_slow
report_clock_skew -scenes ${mode}_fast
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst paths
report_checks -path_delay max -scenes ${mode}_slow -group_path_count 20 -format end
report_checks -path_delay max -scenes ${mode}_slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes ${mode}_fast -group_path_count 20 -format end
report_checks -path_delay min -scenes ${mode}_fast -digits 1

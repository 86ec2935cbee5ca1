# bmu extraction of a routed database

read_db build/flow/$::env(BMU_FROM).odb
set platform $::env(FLOW_HOME)/platforms/asap7

# Extract, with the kit's via resistance (flow/via_rc.tcl)
source flow/via_rc.tcl
# The session writes no database, because extraction rewrites every net's wire and drops the router's patches
# (route-3's routed database went from 20.9 to 9.2 million wire entries).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/$::env(BMU_FROM).spef

# bmu final database, netlists and parasitics

# BMU_FROM names the database: the patch stage's with its cells in SLVT (5_5_vt), the ECO stage's (5_3_eco) or the
# detailed-routing stage's (5_2_route), as flow/flow.mk's FLOW_FINAL_FROM sets it.
read_db build/flow/$::env(BMU_FROM).odb
set platform $::env(FLOW_HOME)/platforms/asap7

# Connect the supplies of every cell added since the grid
global_connect

# Wire length and area
report_wire_length -summary -detailed_route
report_design_area

# Write the database and netlists
# Both are written before extraction, which drops the router's patches. The netlist without physical cells is
# the one that gate-level and scan simulation read; the other keeps fill, taps and decaps for layout comparison.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_db build/flow/6_final.odb
write_verilog -remove_cells $physical build/flow/6_final.v
write_verilog build/flow/6_final_physical.v

# Write the DEF for the GDS without routing blockages
# The M7 reservation stays in the database. It is a set of blockages, not drawn shapes, so the GDS leaves it out.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def build/flow/6_final.def

# Extract, with the kit's via resistance (flow/via_rc.tcl)
source flow/via_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/6_final.spef

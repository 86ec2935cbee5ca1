# bmu placement

read_db build/flow/2_3_pdn.odb
set scenes {func {slow fast}}
source flow/corners.tcl

# Routing layers
# Signals stay on M1 to M7. M7 gets no capacity adjustment, because its reservation is made by blockages alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.0

# Buffer the ports
buffer_ports

# Pad the clock gates
# The row gates share their clock and their enables' decoder, so the placer packs them together, where their
# pins crowded the router (route-7's V5 spacing markers). Two sites each side keep them apart.
set gate_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match ICG* [$master getName]]} {
      lappend gate_masters [$master getName]
    }
  }
}
set_placement_padding -masters $gate_masters -left 2 -right 2

# Place the cells, then the pins next to their logic
# Timing-driven global placement is left out, because its rebuffering pass does not finish on this netlist.
set density 0.60
global_placement -skip_io -density $density
source flow/pins.tcl
global_placement -routability_driven -density $density

# Repair slew, load and setup in functional mode
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

write_db build/flow/3_1_place.odb

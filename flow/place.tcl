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

# Keep the frame store's read registers in the spine
# Left to the placer, the read register (east_data) and the register after it (fs_data) stood in the south
# row's collar channels of banks 4 and 5 (x 132 to 277 um, y 19 to 42 um, route-7's netlist), so the north
# banks' read data crossed the spine and the east bank to reach them, where global routing overflowed. After
# the first global placement each register is set out in bit order in a band across the middle of the spine
# and held there through the second: the read register between the store's centre and its east bank, the
# next one east of the bank on the way to the reader. Regions in the placer diverged on these 256-cell
# groups (GPL-0307), so the cells are held by placement status instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set south_top [$core yMin]
set north_bottom [$core yMax]
set store_west [$core xMax]
set store_east [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  set store_west [expr {min($store_west, [$box xMin])}]
  set store_east [expr {max($store_east, [$box xMax])}]
  if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set spine_middle [expr {($south_top + $north_bottom) / 2}]
set band [expr {round(12 * $dbu)}]
set read_bands [list \
  u_frame_store.east_data* [expr {($store_west + $store_east) / 2}] $store_east \
  u_frame_store.fs_data* [expr {$store_east + round(4 * $dbu)}] [expr {$store_east + round(40 * $dbu)}]]

# Set out a register's bits in a band, eight to a column, and hold them
proc line_up {pattern west east low high} {
  set bits {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [regexp {\[(\d+)\\?\]} [$inst getName] -> bit]} {
      lappend bits [list $bit $inst]
    }
  }
  if {[llength $bits] != 256} {
    error "place: [llength $bits] registers match $pattern, not 256"
  }
  set per_column 8
  set columns [expr {256 / $per_column}]
  set pitch_x [expr {($east - $west) / $columns}]
  set pitch_y [expr {($high - $low) / $per_column}]
  foreach entry [lsort -integer -index 0 $bits] {
    lassign $entry bit inst
    $inst setLocation [expr {$west + ($bit / $per_column) * $pitch_x}] [expr {$low + ($bit % $per_column) * $pitch_y}]
    $inst setPlacementStatus FIRM
  }
  puts [format "place: %s set out at x %.1f to %.1f um, y %.1f to %.1f um" $pattern [expr {double($west) / $::dbu}] \
    [expr {double($east) / $::dbu}] [expr {double($low) / $::dbu}] [expr {double($high) / $::dbu}]]
}

# Place the cells, then the pins next to their logic
# Timing-driven global placement is left out, because its rebuffering pass does not finish on this netlist.
set density 0.60
global_placement -skip_io -density $density
foreach {pattern west east} $read_bands {
  line_up $pattern $west $east [expr {$spine_middle - $band}] [expr {$spine_middle + $band}]
}
source flow/pins.tcl
global_placement -routability_driven -density $density
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Repair slew, load and setup in functional mode
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

write_db build/flow/3_1_place.odb

# bmu pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

# Clock and reset pins, north and centred
# Put them on M5 tracks (x = 0.012 + 0.048 k)
set centre [expr {round(($die_ux / 2 - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk_core -layer M5 -location [list $centre $die_uy] -pin_size {0.024 0.4} -force_to_die_boundary
place_pin -pin_name rst_core_n -layer M5 -location [list [expr {$centre + 1.92}] $die_uy] -pin_size {0.024 0.4} -force_to_die_boundary

# Host pins west, test pins south
set_io_pin_constraint -region left:* -pin_names [get_ports {s_axis_host_* m_axis_cpl_*}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {test_*}]

# Link pins east, link 0 at the north, one third of the edge below the window macros for each link
# Within a link's third the TX pins lie north of the event pins, each group in a share of the third as large as
# its share of the pins. The link MACs abut this edge, so every link pin has a fixed place: the pins of a group
# are sorted by name (bits in ascending order) and spread from north to south on M4 tracks at an equal step,
# whatever the placement (doc/link_pin_order.csv lists them).
set link_top $die_uy
foreach name {u_window.u_bitmap.u_macro u_window.u_state.u_macro} {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst isPlaced]} {
    set link_top [expr {min($link_top, double([[$inst getBBox] yMin]) / $dbu - 2.16)}]
  }
}
set third [expr {$link_top / 3}]
set track 0.048
set track_offset 0.012
proc place_link_group {names top bottom} {
  global die_ux track track_offset
  set names [lsort -dictionary $names]
  set step [expr {floor(($top - $bottom) / [llength $names] / $track) * $track}]
  if {$step < 2 * $track} {
    error "pins: [llength $names] pins do not fit between y = $bottom and $top um"
  }
  set y [expr {floor(($top - $step / 2 - $track_offset) / $track) * $track + $track_offset}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $die_ux $y] -pin_size {0.084 0.024} -force_to_die_boundary
    set y [expr {$y - $step}]
  }
}
foreach link {0 1 2} {
  set top [expr {$link_top - $link * $third}]
  set bottom [expr {$top - $third}]
  set tx_pins [lmap port [get_ports m_axis_tx${link}_*] {get_property $port name}]
  set event_pins [lmap port [get_ports s_axis_ev${link}_*] {get_property $port name}]
  set split [expr {$top - $third * [llength $tx_pins] / double([llength $tx_pins] + [llength $event_pins])}]
  place_link_group $tx_pins $top $split
  place_link_group $event_pins $split $bottom
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0

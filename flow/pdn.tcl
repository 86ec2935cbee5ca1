# bmu power grid

read_db build/flow/2_2_scan.odb

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps
# Each strap is centred on an M7 track outside the reservation (x = 0.016 + 0.064 k with k mod 3 = 1), so the
# single-column via stack up to M8 lands its M7 pad on a free track. VDD and VSS stand 0.192 um apart and the
# pitch is 28 reserved-track periods (5.376 um), so every strap keeps the same residue.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set strap_width 0.12
set first_track [expr {ceil(($core_lx + 1.0 - 0.016 - 0.064) / 0.192) * 0.192 + 0.016 + 0.064}]
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch 5.376 \
  -offset [expr {$first_track - $core_lx}]

# M8 and M9 mesh
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0

# Connect the layers
# M7 carries no strap. The M5 to M8 stacks are one cut column wide and their M6 and M7 pads stay on track.
# The stacked cuts need the wider pitches (0.078 um up to V7, 0.114 um on V8) to meet the kit's via spacing.
# Each stack is at most four cuts tall. Spanning the M8 strap's 1.6 um, a stack had 20 cuts and an M6 pad that
# closed 25 M6 tracks at every M5 strap, and over the macros M6 is the only layer that runs east and west.
# With four cuts, global routing of place-5's placement left 2,363 overflowing tracks after four extra rounds,
# against 3,863 with 20 (runs/place-6.rst).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -max_rows 4 -ongrid {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The core's M5 straps cross every macro and drop onto its M4 rails.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

# Build the grid with the M7 reservation lifted
# With the reservation in place pdngen finds no room for any stack up to M8 and stops (PDN-0179), so the
# blockages are taken off for pdngen and put back unchanged. The floorplan check shows that no via pad lands
# on or beside a reserved track.
set m7 [[ord::get_db_tech] findLayer M7]
set reservation {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend reservation [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
pdngen
foreach rect $reservation {
  odb::dbObstruction_create $block $m7 {*}$rect
}
puts "pdn: [llength $reservation] M7 blockages restored"

# Check both nets
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/flow/2_3_pdn.odb

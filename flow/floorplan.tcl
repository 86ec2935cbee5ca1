# bmu floorplan

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the kit and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_verilog build/flow/1_synth.v
link_design bmu

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Sum the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: synthesized cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Share of the west units
# Only registers keep their RTL names after flat synthesis, so the ingress writer and control block are
# given the share of the cell area that they have of the flops.
set flops 0
set west_flops 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr flops
    if {[string match u_ingress.* [$inst getName]] || [string match u_csr.* [$inst getName]]} {
      incr west_flops
    }
  }
}
set west_share [expr {double($west_flops) / $flops}]
puts [format "floorplan: ingress and control hold %d of %d flops (%.1f%%)" $west_flops $flops [expr {100 * $west_share}]]

# Find a macro by its master and instance name
proc find_macro {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# Core frame
# Rows are 0.27 um and the macros' M4 pins sit on a 0.048 um track grid, so core edges and the core height
# are kept on multiples of 2.16 um, which lets the macro rows sit flush and on track at both edges.
set grid 2.16
set margin 2.16
set site 0.054
set aspect 1.5
# At STAGE_DEPTH 4 a target of 0.52 gave a core one grid step taller and wider, a die of 75,211 um2 against
# the 74,000 um2 goal, and a west strip that moved the linker column and the station maps off their M9 straps.
# The window tracker of R37's repair adds 295 um2 of cells, which at 0.53 gave the same larger core (a die of
# 75,209 um2); at 0.535 the core stays 327.24 x 218.16 um.
set target_utilization 0.535

# Macro arrangement
# Each frame-store bank is a mirrored macro, a collar channel and an unmirrored macro, so both pin edges face the
# channel. The banks of a row abut back to back. The linker and station-map columns face their pins east.
# The channel is 16 um. At 10 um, global routing of place-5's placement overflowed in the north row's first
# channel and over the macro west of it: the channel's 278 macro inputs, 256 outputs, the write registers and
# the write lanes' repeaters shared 10 um (runs/place-6.rst).
set collar_channel 16.0
set east_channel 10.0
set halo 1.08
set banks {
  {0 north 0} {1 north 1} {2 north 2}
  {3 south 0} {4 south 1} {5 south 2}
}

# Snap to the track and site grids
proc on_track {value} { return [expr {ceil($value / 0.048 - 1e-6) * 0.048}] }
proc on_site {value} { return [expr {round($value / $::site) * $::site}] }

# Place one macro with its lower-left corner at x y
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  if {abs([um [$box xMin]] - $x) > 0.001 || abs([um [$box yMin]] - $y) > 0.001} {
    error "floorplan: [$inst getName] moved off its planned corner ($x $y)"
  }
}

# Build the core, macros and taps for one core height; returns the tap area
proc build_floorplan {height} {
  global block margin site aspect west_share macro_area collar_channel east_channel halo banks platform core
  global west_strip
  set width [expr {floor($aspect * $height / $site) * $site}]
  set core [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
  lassign $core core_lx core_ly core_ux core_uy
  initialize_floorplan -site asap7sc7p5t -core_area $core \
    -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]
  source $platform/openRoad/make_tracks.tcl

  # West strip, with the west units' share of the free area
  # The flop share gave 57.8 um, which left the strip a third full while the window rows spilled out of the full
  # east strip into the spine (runs/closure-3.rst). At 47.8 um its north and south ends still held almost no
  # cells, while the linker's queue counters and some window rows spilled west through the spine's east end,
  # where the overflow stayed (runs/closure-4.rst). The strip is made two M9 pitches (20 um) narrower than the
  # flop share, then rounded to 37.8 um plus whole M9 pitches. At 37.8 um the linker column and the station maps
  # lie under the M9 straps that their local grids meet (flow/pdn.tcl). At 34.67 um, the share at STAGE_DEPTH 4,
  # pdngen left the station maps unconnected.
  set share_strip [expr {$west_share * ($width * $height - $macro_area) / $height - 20.0}]
  set west_strip [on_site [expr {37.8 + 10.0 * round(($share_strip - 37.8) / 10.0)}]]

  # Frame store banks
  set ram_width 16.72
  set ram_height 84.0
  set bank_width [expr {2 * $ram_width + $collar_channel}]
  set store_x [on_site [expr {$core_lx + $west_strip}]]
  foreach entry $banks {
    lassign $entry bank row column
    set x [expr {$store_x + $column * $bank_width}]
    set y [expr {$row eq "north" ? $core_uy - $ram_height : $core_ly}]
    put_macro [find_macro fakeram_256x128 "u_frame_store.g_bank*$bank*.u_half_lo.u_macro"] $x $y MY
    put_macro [find_macro fakeram_256x128 "u_frame_store.g_bank*$bank*.u_half_hi.u_macro"] \
      [expr {$x + $ram_width + $collar_channel}] $y R0
  }

  # Linker column, next to the frame store
  set linker_x [on_site [expr {$store_x + 3 * $bank_width + 2 * $halo}]]
  set y $core_uy
  foreach name {u_next_a u_next_b} {
    set inst [find_macro fakeregfile_128x64 "u_linker.$name.u_macro"]
    set y [expr {$y - [um [[$inst getMaster] getHeight]]}]
    put_macro $inst $linker_x $y MY
  }
  set y $core_ly
  foreach {name master} {u_tails fakeregfile_128x64 u_heads fakeregfile_64x64} {
    set inst [find_macro $master "u_linker.$name.u_macro"]
    put_macro $inst $linker_x $y MY
    set y [on_track [expr {$y + [um [[$inst getMaster] getHeight]]}]]
  }

  # Window macros, flush with the core's north-east corner, pins facing west
  # In the linker's column with their pins east, the two macros stood among the window rows' cells, which the
  # placer spread on both sides of them. Every row with cells on both sides then crossed the state macro on M6,
  # where route-3's global routing overflowed (runs/route-3.rst). At the east edge the rows lie on one side.
  set y $core_uy
  foreach {name master} {u_bitmap fakeram_256x64 u_state fakeram7_256x32} {
    set inst [find_macro $master "u_window.$name.u_macro"]
    set y [expr {$y - [um [[$inst getMaster] getHeight]]}]
    put_macro $inst [expr {$core_ux - [um [[$inst getMaster] getWidth]]}] $y R0
  }

  # Station maps, beside the linker column, pins facing east
  set linker_width 8.36
  set column_east [expr {$linker_x + $linker_width + $east_channel + $ram_width}]
  set y $core_ly
  foreach link {2 1 0} {
    set inst [find_macro fakeram_32x46 "u_wake.g_map*$link*.u_map.u_macro"]
    put_macro $inst [expr {$column_east - [um [[$inst getMaster] getWidth]]}] $y MY
    set y [on_track [expr {$y + [um [[$inst getMaster] getHeight]]}]]
  }

  # Insert taps and end caps
  # Rows are cut one halo from every macro, which also keeps the gap between the frame store and the linker empty.
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo
  set tap_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
      set master [$inst getMaster]
      set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $tap_area
}

# Remove the taps and release the macros before a rebuild
proc clear_floorplan {} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
      odb::dbInst_destroy $inst
    } elseif {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus NONE
    }
  }
}

# Height for the target utilization, on the 2.16 um grid
proc core_height {area} {
  set height [expr {sqrt($area / $::target_utilization / $::aspect)}]
  return [expr {round($height / $::grid) * $::grid}]
}

# Size the core in two passes, the second with the first pass's taps
set height [core_height [expr {$cell_area + $macro_area}]]
if {$height < 2 * (84.0 + $halo)} {
  error "floorplan: a core of $height um leaves no spine between the frame-store rows"
}
set tap_area [build_floorplan $height]
set sized [core_height [expr {$cell_area + $macro_area + $tap_area}]]
if {abs($sized - $height) > 0.001} {
  clear_floorplan
  set height $sized
  set tap_area [build_floorplan $height]
}
lassign $core core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set utilization [expr {($cell_area + $macro_area + $tap_area) / ($core_width * $height)}]
puts [format "floorplan: taps %.0f um2, core %.2f x %.2f um (%.0f um2), utilization %.1f%%" \
  $tap_area $core_width $height [expr {$core_width * $height}] [expr {100 * $utilization}]]
puts [format "floorplan: west strip %.2f um, spine between the frame-store rows %.2f um" $west_strip [expr {$height - 2 * 84.0}]]

# Place the pins
source flow/pins.tcl

# Reserve every third M7 track for the radio control bus
# M7 tracks are vertical at x = 0.016 + 0.064 k from the die origin (the platform's make_tracks), and the tracks
# with k divisible by 3 (x = 0.016 + 0.192 j) carry a routing blockage one wire (0.032 um) wide over the whole
# die height. Routing blockages alone make the reservation, so the global router sees it too.
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set die_ux [um [$die xMax]]
set reserve_pitch 0.192
set reserve_offset 0.016
set reserved 0
for {set x $reserve_offset} {$x + 0.016 <= $die_ux} {set x [expr {$x + $reserve_pitch}]} {
  odb::dbObstruction_create $block $m7 [expr {round(($x - 0.016) * $dbu)}] 0 \
    [expr {round(($x + 0.016) * $dbu)}] [$die yMax]
  incr reserved
}
puts "floorplan: $reserved M7 tracks reserved, pitch $reserve_pitch um, offset $reserve_offset um"

write_db build/flow/2_1_floorplan.odb

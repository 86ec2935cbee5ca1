# bmu power grid trial

# Settings
# IR_DB is a placed or routed database. IR_SET changes lines of the grid script (IR_GRID, by default
# flow/pdn.tcl), for example "m8_pitch=10.0 stack_rows=8", and every name must be set exactly once there.
proc setting {name value} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $value
}
set database [setting IR_DB build/flow/3_place.odb]
set grid_script [setting IR_GRID flow/pdn.tcl]
set changes [setting IR_SET ""]
set trial [setting IR_NAME [expr {$changes eq "" ? "as-built" : [string map {" " _ = -} $changes]}]]
set folder [setting IR_OUT build/ir]/$trial
set supply 0.7
set total_mw [setting IR_TOTAL_MW 208.33]
set macro_liberty_mw [setting IR_MACRO_LIBERTY_MW 2.82]
file mkdir $folder
puts "ir-trial: $trial on $database, grid from $grid_script"

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Take the grid body from the flow, with the trial's values
set stream [open $grid_script]
set text [read $stream]
close $stream
set start [string first "# Connect supplies" $text]
set end [string first "# Check both nets" $text]
if {$start < 0 || $end < 0} { error "ir-trial: $grid_script has no grid body between its markers" }
set body [string range $text $start [expr {$end - 1}]]
foreach change $changes {
  lassign [split $change =] name value
  set count [regsub -all -line "^set $name \[^\n\]*$" $body "set $name $value" body]
  if {$count != 1} { error "ir-trial: $grid_script sets $name $count times" }
  puts "ir-trial: $name = $value"
}

# Rebuild the grid
# A rebuild over an earlier grid kept local stacks that a build from scratch dropped (runs/ir-1.rst), so run
# the grid stage as well before you commit a change of strap widths.
set clock [clock seconds]
pdngen -ripup
pdngen -reset
eval $body
puts "ir-trial: grid built in [expr {[clock seconds] - $clock}] s"
write_db $folder/grid.odb

# Set the resistances
# Per square, the platform's per-length figures times each layer's minimum width. The kit gives M8 and M9
# none, so they take M7's figure, as the sign-off's ir check does. Cuts are per cut.
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }

# Share the power
# Each macro draws its locked power plus a Liberty part, and the standard cells share the rest by area.
set locked {}
set limit ""
set stream [open signoff/bmu.limits.toml]
foreach line [split [read $stream] \n] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master value]} { dict set locked $master $value }
  regexp {^ir_drop_pct\s*=\s*([0-9.]+)} $line -> limit
}
close $stream
if {$limit eq "" || [dict size $locked] == 0} { error "ir-trial: signoff/bmu.limits.toml gives no ir_drop_pct or no macro_mw" }
set macro_mw 0.0
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {![dict exists $locked [$master getName]]} { error "ir-trial: no locked power for [$master getName]" }
    set macro_mw [expr {$macro_mw + [dict get $locked [$master getName]] + $macro_liberty_mw}]
  } elseif {![string match TAPCELL* [$master getName]] && [$inst isPlaced]} {
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst $area
  }
}
set cell_mw [expr {$total_mw - $macro_mw}]
if {$cell_mw <= 0 || $cell_area <= 0} { error "ir-trial: no power or no area left for the standard cells" }
puts [format "ir-trial: macros %.1f mW, %d standard cells %.1f mW" $macro_mw [expr {[llength $cells] / 2}] $cell_mw]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    psm::set_inst_power $inst [sta::cmd_scene] \
      [expr {([dict get $locked [$master getName]] + $macro_liberty_mw) * 1e-3}]
  }
}
foreach {inst area} $cells {
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$cell_mw * 1e-3 * $area / $cell_area}]
}

# Solve both nets from the M9 pins
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set result {}
set failed {}
foreach net [setting IR_NETS "VDD VSS"] {
  analyze_power_grid -net $net -voltage_file $folder/$net.voltage.csv -enable_em -em_outfile $folder/$net.current.csv
  set stream [open $folder/$net.voltage.csv]
  gets $stream
  set worst {0 "" 0 0}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] name - - x y volts
    if {$name eq ""} { continue }
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > [lindex $worst 0]} { set worst [list $drop [string map {\\ {}} $name] $x $y] }
  }
  close $stream
  lassign $worst drop name x y
  if {$name eq ""} { error "ir-trial: $folder/$net.voltage.csv has no instance voltages" }
  set percent [expr {100 * $drop / $supply}]
  set line [format "%s %.3f%% (%.1f mV) at %s (%.2f, %.2f)" $net $percent [expr {1e3 * $drop}] $name $x $y]
  if {$percent > $limit} { lappend failed $net }
  puts "ir-trial: [expr {$percent > $limit ? "FAIL" : "PASS"}] $line, limit $limit%"
  lappend result $line
}

# Count the tracks that the grid takes
# An M5 strap takes every track whose wire would not clear it, counted over the core height. An M6 or M7
# via pad cuts every track that it covers or comes within a spacing of.
proc tracks_near {low high pitch offset keep} {
  set first [expr {int(ceil(($low - $keep - $offset) / double($pitch)))}]
  set last [expr {int(floor(($high + $keep - $offset) / double($pitch)))}]
  set count 0
  for {set k $first} {$k <= $last} {incr k} {
    set track [expr {$offset + $k * $pitch}]
    if {$track > $low - $keep && $track < $high + $keep} { incr count }
  }
  return $count
}
set core [$block getCoreArea]
set taken {M5 0.0 M6 0 M7 0}
set pads {M6 {} M7 {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        lassign [$box getViaXY] vx vy
        foreach shape [$via getBoxes] {
          set layer [[$shape getTechLayer] getName]
          if {$layer in {M6 M7}} {
            dict set pads $layer "$vx,$vy" [list [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
              [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]]
          }
        }
      } elseif {[[$box getTechLayer] getName] eq "M5"} {
        set length [expr {double([$box yMax] - [$box yMin]) / ([$core yMax] - [$core yMin])}]
        set across [tracks_near [$box xMin] [$box xMax] 48 12 36]
        dict set taken M5 [expr {[dict get $taken M5] + $across * $length}]
      }
    }
  }
}
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m6] getGridPatternY 0] m6_origin - m6_step
lassign [[$block findTrackGrid $m7] getGridPatternX 0] m7_origin - m7_step
set m6_keep [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
set m7_keep [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
dict for {key rect} [dict get $pads M6] {
  dict incr taken M6 [tracks_near [lindex $rect 1] [lindex $rect 3] $m6_step $m6_origin $m6_keep]
}
dict for {key rect} [dict get $pads M7] {
  dict incr taken M7 [tracks_near [lindex $rect 0] [lindex $rect 2] $m7_step $m7_origin $m7_keep]
}
set usage [format "M5 %.0f tracks, M6 %d track cuts at %d stacks, M7 %d track cuts" [dict get $taken M5] \
  [dict get $taken M6] [dict size [dict get $pads M6]] [dict get $taken M7]]
puts "ir-trial: $usage"

# Record the trial
set stream [open [file dirname $folder]/trials.tsv a]
puts $stream [join [list $trial $changes {*}$result $usage] \t]
close $stream
if {$failed ne ""} {
  puts "ir-trial: FAIL, $failed over $limit%, see $folder"
  exit 1
}
puts "ir-trial: done, $folder"

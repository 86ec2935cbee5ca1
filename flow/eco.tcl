# bmu post-route repair

set modes $::env(BMU_MODES)
set started [clock seconds]
set step_started $started
proc step_done {step} {
  set now [clock seconds]
  puts [format "eco: %s took %d s (%d s in all)" $step [expr {$now - $::step_started}] [expr {$now - $::started}]]
  set ::step_started $now
}

read_db build/flow/$::env(BMU_FROM).odb
set ::clock_tree_built 1

# Define the scenes of BMU_MODES
# The flow runs func alone. With func and mbist together, the second reading of the func SDC stops on an input
# delay with a reference pin, and the shift SDC's port budgets stop on clk_core's paths in the other scenes.
set scenes [dict create]
foreach mode $modes {
  dict set scenes $mode {slow fast}
}
source flow/corners.tcl
source flow/clocked.tcl
source flow/scan_hold.tcl
set block [ord::get_db_block]
file mkdir build/flow/reports

# Read the SDC again now that its scenes exist
# The port budgets count from the tree's mean arrival, which the SDC can find only once a scene is defined.
foreach mode $modes {
  read_sdc -mode $mode constraints/bmu_$mode.sdc
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.0
set_wire_rc -clock -layer M5
step_done "libraries and scenes"

# Read the routed wires' parasitics
# flow/extract.tcl extracts them in a session of its own. ASAP7 has one set of extraction rules, so both
# corners read the same SPEF.
foreach mode $modes {
  foreach corner {slow fast} {
    read_spef -corner ${mode}_$corner build/flow/$::env(BMU_FROM).spef
  }
}
report_parasitic_annotation
step_done "parasitics"

# Report each mode and count its pins over the slew limit at SS
proc report_mode {stage} {
  foreach mode $::modes {
    report_mode_line $stage $mode
    set report build/flow/reports/${stage}_slew_$mode.rpt
    report_check_types -max_slew -violators -scenes ${mode}_slow > $report
    set stream [open $report]
    set count [regexp -all -line {\(VIOLATED\)$} [read $stream]]
    close $stream
    puts "eco: $stage $mode $count pins over the slew limit at SS"
  }
}
report_mode $::env(BMU_FROM)
step_done "timing before"

# Remove the fill
remove_fillers
global_route -start_incremental

# Record each cell's master and each routed net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# Repair slew and load
repair_design
step_done "repair_design"

# Repair hold at FF
# The scan inputs get delay cells of their own (flow/scan_hold.tcl) and are left out of repair_timing. They are
# placed on func's timing, the only mode of this session.
scan_hold_delay $scan_hold_cell $hold_margin $scan_hold_rounds
leave_scan_inputs_to_shift
repair_timing -hold -hold_margin $hold_margin
restore_scan_inputs
step_done "hold repair"

# Repair setup at SS
# BMU_SETUP_MAX_ITER caps the setup repair's iterations, as in the mode sessions (flow/repair_mode.tcl).
set setup_options {}
if {[info exists ::env(BMU_SETUP_MAX_ITER)] && $::env(BMU_SETUP_MAX_ITER) ne ""} {
  lappend setup_options -max_iterations $::env(BMU_SETUP_MAX_ITER)
  puts "eco: setup capped at $::env(BMU_SETUP_MAX_ITER) iterations"
}
repair_timing -setup -skip_last_gasp -repair_tns $setup_tns_percent {*}$setup_options
step_done "setup repair"

# Count the cells that repair added, resized and removed
# A swap between threshold-voltage flavours of one cell (the kit's _R, _L and _SL) keeps the cell's outline and
# pins: the kit's LEFs differ only in the implant layer of the obstruction. Such a cell stays in place with its
# wires and its neighbours' wires, and is counted apart.
proc vt_family {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} family
  return $family
}
set added {}
set resized {}
set vt_swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)]} {
    lappend added $inst
  } elseif {$master_before($name) ne [[$inst getMaster] getName]} {
    if {[vt_family $master_before($name)] eq [vt_family [[$inst getMaster] getName]]} {
      set master_before($name) [[$inst getMaster] getName]
      incr vt_swapped
    } else {
      lappend resized $inst
    }
  }
}
puts "eco: $vt_swapped cells changed flavour only and keep their wires"

set removed 0
foreach name [array names master_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: $modes [llength $added] cells added, [llength $resized] resized, $removed removed"

# Legalize the new and resized cells only
# Every other cell is locked while detailed_placement runs, so that its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists master_before($name)]
      && $master_before($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst [concat $added $resized] {
  set location_before([$inst getName]) [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst [concat $added $resized] {
  if {[$inst getLocation] ne $location_before([$inst getName])} {
    incr moved
  }
}
puts "eco: [llength $locked] cells locked, $moved new and resized cells moved to legal sites"
step_done "legalization"

# Destroy the wires of every net whose pins changed or moved
set touched {}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[info exists pins_before($name)] && $pins_before($name) ne [net_pins $net]} {
    dict set touched $name $net
  }
}

# Reroute the neighbours' nets too
# A cell legalized beside a flop can take the access point of the flop's pin, and the router then stops with
# DRT-1231 on a net that was not touched (runs/eco-2.rst: a window-row flop's SE pin). Every net on a cell that
# abuts a new or resized cell in its row is rerouted with them.
proc touch_instance {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::touched [$net getName] $net
    }
  }
}
set reach [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
set neighbours 0
set changed_boxes {}
foreach inst [concat $added $resized] {
  set box [$inst getBBox]
  lappend changed_boxes [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax] $inst]
}
set rows [dict create]
foreach entry $changed_boxes {
  dict lappend rows [lindex $entry 1] $entry
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![dict exists $rows [[$inst getBBox] yMin]]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x_low y_low x_high y_high changed
    if {$changed ne $inst && [$box xMax] >= $x_low && [$box xMin] <= $x_high} {
      touch_instance $inst
      incr neighbours
      break
    }
  }
}
puts "eco: $neighbours neighbouring cells have their nets rerouted"
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, $destroyed routed wires destroyed"
# Let the incremental route end with overflow
# The nets left alone keep their detailed wires, which fill the gcells beyond the capacity that the layer
# adjustment leaves to the global router (likely, not measured), so the changed nets may not find a path
# without overflow. Without this setting the router keeps rerouting the nets that cross the congestion while
# overflow is left, and can stop with GRT-0232; a first try of this stage on closure-5's routes had not left
# that step after 55 minutes. The detailed router resolves what overflow is left; the congestion report below
# records it.
grt::set_allow_congestion 1
global_route -end_incremental -allow_congestion -congestion_report_file build/flow/reports/$::env(BMU_TO)_congestion.rpt
step_done "incremental global route"

report_mode $::env(BMU_TO)_repaired

# Write the repaired database, with the changed nets' guides
# flow/eco_route.tcl places fill and routes it in a session of its own, which make starts again when a pin has
# lost its access (DRT-1231).
write_db build/flow/$::env(BMU_TO).odb
step_done "write"

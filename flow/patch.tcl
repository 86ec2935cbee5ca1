# bmu patch of the routed database to the checkout's RTL

set started [clock seconds]
read_db build/flow/$::env(BMU_FROM).odb
set block [ord::get_db_block]
file mkdir build/flow/reports

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.0

# Remove the fill
remove_fillers
global_route -start_incremental

# Read the logic to rebuild (scripts/patch_cone.py)
set edges [dict create]
set cells {}
set pins {}
set targets {}
set stream [open $::env(BMU_CONE)]
while {[gets $stream line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    edge {dict set edges [lindex $words 1] [lrange $words 2 end]}
    cell {lappend cells [lrange $words 1 2]}
    pin {lappend pins [lrange $words 1 3]}
    target {lappend targets [lrange $words 1 3]}
    default {error "patch: unparsed line: $line"}
  }
}
close $stream
puts "patch: [llength $cells] cells, [dict size $edges] nets at the edge, [llength $targets] registers"
if {[llength $targets] == 0 || [llength $cells] == 0} {
  error "patch: nothing to rebuild"
}

# Find each register and its D pin
# The database keeps a netlist name's brackets escaped.
proc find_iterm {inst_name pin_name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    error "patch: no instance $inst_name in the database"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "patch: $inst_name has no pin $pin_name"
  }
  return $iterm
}

# Disconnect the registers' D pins from the old logic
set old_nets {}
foreach target $targets {
  lassign $target name pin id
  set iterm [find_iterm $name $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend old_nets $net
  }
  $iterm disconnect
}

# Remove the old logic that drives nothing now
# Only logic cells are removed, from the old D nets backwards, while every output they have is unloaded.
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}
proc logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isSequential] && ![$inst isDoNotTouch]
                && ![regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} [$master getName]]}]
}
set removed 0
set removed_nets 0
set work $old_nets
while {[llength $work] > 0} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[net_loads $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    if {![logic_cell $inst]} {
      continue
    }
    set dead 1
    set inputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal] && [net_loads $pin_net] > 0} {
        set dead 0
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $pin_net
      }
    }
    if {$dead} {
      foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && [$iterm isOutputSignal] && [$pin_net getSigType] eq "SIGNAL"} {
          $iterm disconnect
          if {[llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
            odb::dbNet_destroy $pin_net
            incr removed_nets
          }
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      lappend work {*}$inputs
    }
  }
}
puts "patch: $removed old cells and $removed_nets nets removed"

# Find or make the net of each edge pin
set touched [dict create]
set net_of [dict create]
dict for {id edge} $edges {
  lassign $edge kind name pin
  if {$kind eq "inst"} {
    set iterm [find_iterm $name $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block patch_net_$id]
      $iterm connect $net
    }
  } elseif {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "patch: no port $name in the database"
    }
    set net [$bterm getNet]
  } else {
    error "patch: edge $id of unknown kind $kind"
  }
  dict set net_of $id $net
}

# Make the new logic's nets
foreach pin $pins {
  lassign $pin name pin_name id
  if {![dict exists $net_of $id]} {
    dict set net_of $id [odb::dbNet_create $block patch_net_$id]
  }
}
foreach target $targets {
  lassign $target name pin id
  if {![dict exists $net_of $id]} {
    error "patch: register $name takes net $id, which no new cell drives"
  }
}

# Make the new cells and connect them
set db [ord::get_db]
set added {}
foreach cell $cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master patch_$name]
  if {$inst eq "NULL"} {
    error "patch: could not make patch_$name"
  }
  dict set added $name $inst
}
foreach pin $pins {
  lassign $pin name pin_name id
  set inst [dict get $added $name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "patch: $pin_name is not a pin of [[$inst getMaster] getName]"
  }
  $iterm connect [dict get $net_of $id]
}
foreach target $targets {
  lassign $target name pin id
  [find_iterm $name $pin] connect [dict get $net_of $id]
}
dict for {id net} $net_of {
  dict set touched [$net getName] $net
}
puts "patch: [dict size $added] cells added"

# Place each new cell at the mean of its placed neighbours' pins
# Cells whose neighbours are all new take their place in a later pass.
set unplaced [dict values $added]
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
  set left {}
  foreach inst $unplaced {
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst getPlacementStatus] ni {NONE UNPLACED}} {
          set box [$other_inst getBBox]
          incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
          incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend left $inst
      continue
    }
    $inst setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "patch: [llength $unplaced] new cells have no placed neighbour"
}

# Legalize the new cells only
# Every other cell is locked while detailed_placement runs, so that its wires stay valid.
set new_cells [dict values $added]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "patch: [llength $locked] cells locked while the new cells were legalized"

# Route the changed nets globally
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "patch: [dict size $touched] nets touched, $destroyed routed wires destroyed"
grt::set_allow_congestion 1
global_route -end_incremental -allow_congestion -congestion_report_file build/flow/reports/$::env(BMU_TO)_congestion.rpt

write_db build/flow/$::env(BMU_TO).odb
puts [format "patch: %d s" [expr {[clock seconds] - $started}]]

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
set registers {}
set stream [open $::env(BMU_CONE)]
while {[gets $stream line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    edge {dict set edges [lindex $words 1] [lrange $words 2 end]}
    cell {lappend cells [lrange $words 1 2]}
    pin {lappend pins [lrange $words 1 3]}
    target {lappend targets [lrange $words 1 3]}
    register {lappend registers [lrange $words 1 end]}
    default {error "patch: unparsed line: $line"}
  }
}
close $stream
puts "patch: [llength $cells] cells, [dict size $edges] nets at the edge, [llength $targets] registers"
if {[llength $targets] == 0 || [llength $cells] == 0} {
  error "patch: nothing to rebuild"
}

# Find each register and its D pin
# The database keeps a netlist name's brackets escaped. A register whose netlist name has another cell suffix
# (an added enable or reset) takes the checkout's name.
set registers_by_base [dict create]
set renamed [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers_by_base [regsub {\$_[A-Z0-9_]+_$} [$inst getName] ""] $inst
  }
}
proc find_register {inst_name} {
  set escaped [string map {[ \\[ ] \\]} $inst_name]
  set inst [$::block findInst $escaped]
  if {$inst eq "NULL"} {
    set base [regsub {\$_[A-Z0-9_]+_$} $escaped ""]
    if {$base ne $escaped && [dict exists $::registers_by_base $base]} {
      set inst [dict get $::registers_by_base $base]
      puts "patch: [$inst getName] renamed $escaped"
      dict set ::renamed [$inst getName] $escaped
      $inst rename $escaped
    }
  }
  return $inst
}
proc find_iterm {inst_name pin_name} {
  set inst [find_register $inst_name]
  if {$inst eq "NULL"} {
    error "patch: no instance $inst_name in the database"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "patch: $inst_name has no pin $pin_name"
  }
  return $iterm
}

# Make the registers that the database lacks
# Each takes the scan flop, clock and scan enable of the first register of its clock that the database holds,
# and joins that register's scan chain just ahead of it.
set added_registers {}
set chain_inserts [dict create]
foreach register $registers {
  set peers [lassign $register name master_name outputs]
  if {[find_register $name] ne "NULL"} {
    continue
  }
  set peer NULL
  foreach candidate $peers {
    set peer [$block findInst [string map {[ \\[ ] \\]} $candidate]]
    if {$peer ne "NULL"} {
      break
    }
  }
  if {$peer eq "NULL"} {
    error "patch: no register of the clock of $name in the database"
  }
  set master [$peer getMaster]
  foreach pin [concat D SI SE CLK [split $outputs ,]] {
    if {[$master findMTerm $pin] eq "NULL"} {
      error "patch: [$master getName] has no pin $pin for $name (netlist master $master_name)"
    }
  }
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  [$inst findITerm CLK] connect [[$peer findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$peer findITerm SE] getNet]
  set scan_in [$peer findITerm SI]
  if {[$scan_in getNet] eq "NULL"} {
    error "patch: [$peer getName] is on no scan chain"
  }
  [$inst findITerm SI] connect [$scan_in getNet]
  $scan_in disconnect
  set scan_net [odb::dbNet_create $block patch_scan_[llength $added_registers]]
  [$inst findITerm [lindex [split $outputs ,] 0]] connect $scan_net
  $scan_in connect $scan_net
  set box [$peer getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  lappend added_registers $inst
  dict lappend chain_inserts [$peer getName] [$inst getName]
  puts "patch: register $name added beside [$peer getName] ([$master getName])"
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
set removed_inputs {}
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
      foreach input $inputs {
        lappend removed_inputs [$input getName]
      }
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
set added_by_inst [dict create]
foreach inst [dict values $added] {
  dict set added_by_inst $inst 1
}

# Place the new cells where their drivers and loads pull them
# An input pin counts its net's driver and an output pin its net's loads, so that the other loads of a wide
# net do not drag a cell away. Over forty rounds each cell moves to the mean of its neighbours' places.
proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set neighbours [dict create]
set place [dict create]
foreach inst [dict values $added] {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set input [$iterm isInputSignal]
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && ($input ? [$other isOutputSignal] : [$other isInputSignal])} {
        lappend others [$other getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend others $bterm
    }
  }
  dict set neighbours $inst $others
  foreach other $others {
    if {![dict exists $added_by_inst $other] && ![dict exists $place $other]} {
      dict set place $other [centre $other]
    }
  }
}
for {set round 0} {$round < 40} {incr round} {
  dict for {inst others} $neighbours {
    set x_sum 0
    set y_sum 0
    set count 0
    foreach other $others {
      if {[dict exists $place $other]} {
        lassign [dict get $place $other] x y
        incr x_sum $x
        incr y_sum $y
        incr count
      }
    }
    if {$count > 0} {
      dict set place $inst [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    }
  }
}
set unplaced 0
foreach inst [dict values $added] {
  if {![dict exists $place $inst]} {
    incr unplaced
    continue
  }
  $inst setLocation {*}[dict get $place $inst]
  $inst setPlacementStatus PLACED
}
if {$unplaced > 0} {
  error "patch: $unplaced new cells have no placed neighbour"
}

# Legalize the new cells only
# Every other cell is locked while detailed_placement runs, so that its wires stay valid. The new cells keep
# eight sites free on each side: packed closer (three sites) they left over 14,000 violations in the detailed
# route's sixth round, all in the new logic's two clusters.
set new_names [dict create]
foreach inst [concat [dict values $added] $added_registers] {
  dict set new_names [$inst getName] 1
}
proc legalize_new_cells {} {
  set_placement_padding -instances [get_cells patch_*] -left 8 -right 8
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::new_names [$inst getName]]} {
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
}
legalize_new_cells

# Route the new nets globally
proc route_new_nets {stage} {
  set touched $::touched
  foreach name $::removed_inputs {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  foreach inst [$::block getInsts] {
    if {[dict exists $::new_names [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "patch: $stage, [dict size $touched] nets touched, $destroyed routed wires destroyed"
  grt::set_allow_congestion 1
  global_route -end_incremental -allow_congestion -congestion_report_file build/flow/reports/$::env(BMU_TO)_congestion.rpt
}
route_new_nets "new logic"

# Repair the new logic's slew and capacitance at SS
# Every other cell and net is set dont_touch, so that repair resizes and buffers only the new logic and the
# routed design stays as it was. repair_timing is not run, since it stopped on a dont_touch net (ODB-0373).
# Timing is loaded only after the global route, which it slowed.
set ::clock_tree_built 1
set scenes [dict create func {slow fast}]
source flow/corners.tcl
source flow/clocked.tcl
read_sdc -mode func constraints/bmu_func.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
report_checks -path_delay max -scenes func_slow -through [get_nets {patch_net_* patch_scan_*}] -group_path_count 5 \
  -format end
report_checks -path_delay max -scenes func_slow -through [get_nets {patch_net_* patch_scan_*}] -fields {slew cap fanout} \
  -digits 1
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells patch_*]
unset_dont_touch [get_nets {patch_net_* patch_scan_*}]
foreach target $targets {
  unset_dont_touch [get_cells [[find_register [lindex $target 0]] getName]]
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 10 -cap_margin 10
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    dict set new_names $name 1
    incr changed
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    dict set new_names $name 1
    incr changed
  }
}
puts "patch: repair added or resized $changed cells"

# Legalize and route the repaired cells
if {$changed > 0} {
  legalize_new_cells
  global_route -start_incremental
  route_new_nets "repaired logic"
  estimate_parasitics -global_routing
  report_checks -path_delay max -scenes func_slow -through [get_nets {patch_net_* patch_scan_*}] -group_path_count 5 \
    -format end
}

# List the scan chains with the added and renamed registers
set chains_in [open build/flow/scan_chains.txt]
set chains_out [open $::env(BMU_CHAINS) w]
set shift [dict create]
while {[gets $chains_in line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[string match "#*" $line] || [llength $words] != 3} {
    puts $chains_out $line
    continue
  }
  lassign $words chain position name
  if {[dict exists $renamed $name]} {
    set name [dict get $renamed $name]
  }
  set offset [expr {[dict exists $shift $chain] ? [dict get $shift $chain] : 0}]
  if {[dict exists $chain_inserts $name]} {
    foreach inserted [dict get $chain_inserts $name] {
      puts $chains_out "$chain [expr {$position + $offset}] $inserted"
      incr offset
    }
    dict unset chain_inserts $name
  }
  dict set shift $chain $offset
  puts $chains_out "$chain [expr {$position + $offset}] $name"
}
close $chains_in
close $chains_out
if {[dict size $chain_inserts] > 0} {
  error "patch: [dict keys $chain_inserts] not found in build/flow/scan_chains.txt"
}

write_db build/flow/$::env(BMU_TO).odb
puts [format "patch: %d s" [expr {[clock seconds] - $started}]]

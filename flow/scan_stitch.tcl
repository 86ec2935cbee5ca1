# bmu scan chain stitching

set input build/flow/4_1_cts.odb
if {[info exists ::env(BMU_STITCH_INPUT)]} {
  set input $::env(BMU_STITCH_INPUT)
}
set output build/flow/4_1_chains
if {[info exists ::env(BMU_STITCH_OUTPUT)]} {
  set output $::env(BMU_STITCH_OUTPUT)
}
read_db $input
puts "chains: stitching $input"

set block [ord::get_db_block]
set chain_count 16
set spread_limit 0.05
set synchronizer_pattern {u_reset_sync.*}

# Collect the scan flops with their centres
# The reset synchronizer's flops stay plain and out of the chains. Any other storage cell stops the stage,
# because it would be left out of the chains.
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match $synchronizer_pattern $name]} {
    if {[string match SDF* $master]} {
      error "chains: $name is a scan flop inside the reset synchronizer"
    }
    continue
  }
  if {[string match SDFH* $master]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    error "chains: $name is a $master outside the reset synchronizer and cannot join a chain"
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "chains: only $flop_count scan flops found"
}
puts "chains: $flop_count scan flops"

# Give each chain its length
# The first flop_count % 16 chains take one flop more.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
}

# Order the flops as the clock tree reaches them
# Chains stitched by location before the tree linked flops on different branches, and with 5% OCV on the
# unshared clock path route-6 needed 17,142 delay cells on the scan inputs. Stitched here, in the tree's own
# order, a link's two flops share their clock path down to the same leaf, or to a neighbouring leaf of the
# same branch. Each tree node's children are visited in a nearest-neighbour walk from where the chain stands.
# A clock gate whose flops lie more than gate_span um apart (half-perimeter) is left out of the walk, and
# its flops are taken afterwards in columns of column_width um, south to north and back. A window row's gate
# drives 25 registers that lie by bit across the whole tracker, and a walk through each gate in turn
# (closure-1, trial A2) gave the four chains through the rows 27.7 to 39.4 mm of link wire each. The rows'
# gates hang at the same depth of one tree, so their flops' clocks differ little from row to row.
set gate_span 30.0
set column_width 10.0
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Find each flop's driver in the tree, then each driver's own driver up to the root
set children [dict create]
set node_position [dict create]
set parent_of [dict create]
set roots {}
foreach flop $flops {
  lassign $flop x y inst
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  set node [expr {$driver eq "NULL" ? "port:[$net getName]" : [[$driver getInst] getName]}]
  dict lappend children $node [list flop $x $y $inst]
  while {![dict exists $parent_of $node]} {
    if {[string match port:* $node]} {
      dict set parent_of $node {}
      lappend roots $node
      break
    }
    set driver_inst [$block findInst $node]
    set master [[$driver_inst getMaster] getName]
    set input [expr {[regexp {^(BUF|INV|ICG|CKINV|HB)} $master] ? [clock_input $driver_inst] : "NULL"}]
    if {$input eq "NULL"} {
      dict set parent_of $node {}
      lappend roots $node
      break
    }
    set up_net [$input getNet]
    set up_driver [$up_net getFirstOutput]
    set parent [expr {$up_driver eq "NULL" ? "port:[$up_net getName]" : [[$up_driver getInst] getName]}]
    dict set parent_of $node $parent
    dict lappend children $parent [list node $node]
    set node $parent
  }
}
puts "chains: [dict size $parent_of] clock tree nodes above the flops, [llength $roots] roots"

# Place each node at the mean of its flops
proc node_centre {node} {
  global children node_position
  if {[dict exists $node_position $node]} {
    return [dict get $node_position $node]
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach child [dict get $children $node] {
    if {[lindex $child 0] eq "flop"} {
      set sum_x [expr {$sum_x + [lindex $child 1]}]
      set sum_y [expr {$sum_y + [lindex $child 2]}]
      incr count
    } else {
      lassign [node_centre [lindex $child 1]] x y weight
      set sum_x [expr {$sum_x + $x * $weight}]
      set sum_y [expr {$sum_y + $y * $weight}]
      incr count $weight
    }
  }
  set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
  dict set node_position $node $centre
  return $centre
}

# Walk a node's children from the chain's position, nearest first, and append its flops to the order
proc walk {node} {
  global children order here deferred
  set left {}
  foreach child [dict get $children $node] {
    if {[lindex $child 0] eq "flop"} {
      lappend left [list [lindex $child 1] [lindex $child 2] $child]
    } else {
      lassign [node_centre [lindex $child 1]] x y
      lappend left [list $x $y $child]
    }
  }
  while {[llength $left]} {
    set best 0
    set best_distance {}
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 0] - [lindex $here 0]) + abs([lindex $item 1] - [lindex $here 1])}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set child [lindex $left $best 2]
    set left [lreplace $left $best $best]
    if {[lindex $child 0] eq "flop"} {
      lappend order [lindex $child 3]
      set here [lrange $child 1 2]
    } elseif {[wide_gate [lindex $child 1]]} {
      lappend deferred {*}[node_flops [lindex $child 1]]
    } else {
      walk [lindex $child 1]
    }
  }
}

# Find the flops below a node, and whether the node is a clock gate whose flops lie far apart
proc node_flops {node} {
  global children
  set found {}
  foreach child [dict get $children $node] {
    if {[lindex $child 0] eq "flop"} {
      lappend found $child
    } else {
      lappend found {*}[node_flops [lindex $child 1]]
    }
  }
  return $found
}

proc wide_gate {node} {
  global block gate_limit
  if {[string match port:* $node]} {
    return 0
  }
  if {![string match ICG* [[[$block findInst $node] getMaster] getName]]} {
    return 0
  }
  set xs {}
  set ys {}
  foreach flop [node_flops $node] {
    lappend xs [lindex $flop 1]
    lappend ys [lindex $flop 2]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$span > $gate_limit}]
}

set dbu [$block getDbUnitsPerMicron]
set gate_limit [expr {$gate_span * $dbu}]
set core [$block getCoreArea]
set here [list [$core xMin] [$core yMin]]
set order {}
set deferred {}
foreach root $roots {
  walk $root
}

# Take the wide gates' flops in columns
set column_dbu [expr {$column_width * $dbu}]
set keyed {}
foreach flop $deferred {
  lassign $flop kind x y inst
  set column [expr {int(($x - [$core xMin]) / $column_dbu)}]
  lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
}
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]
foreach entry $keyed {
  lappend order [lindex $entry 2]
}
puts "chains: [llength $deferred] flops of clock gates wider than $gate_span um taken by column"
if {[llength $order] != $flop_count} {
  error "chains: the tree walk reached [llength $order] of $flop_count scan flops"
}

# Look up ports and measure distances
proc port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "chains: port $name not found"
  }
  return $bterm
}

proc port_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find the net that an input port feeds, past the buffer that buffer_ports put behind it
# A scan input that no cell read before stitching got no buffer from buffer_ports. It gets one here, inside the
# core beside its pin, and the next legalization moves it to a free site.
proc input_net {bterm} {
  set block [ord::get_db_block]
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$load isInputSignal]} {
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} {
        return [$out getNet]
      }
    }
  }
  if {[llength $loads] > 0} {
    return $net
  }

  # Buffer an unread input
  set base [string trim [regsub -all {[][]+} $name _] _]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master "input_buffer_$base"]
  set core [$block getCoreArea]
  lassign [port_centre $bterm] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block "${base}_buffered"]
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# Find or make the net on a flop's QN
proc output_net {inst name} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Find the tie cell that drives a net
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIELO* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return NULL
}

# Destroy a net with its tie cells once nothing else hangs on them
proc remove_if_idle {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set ties {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIELO* [[$inst getMaster] getName]]} {
      return 0
    }
    lappend ties $inst
  }
  foreach tie $ties {
    foreach iterm [$tie getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && $other ne $net && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        return 0
      }
    }
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
  return 1
}

# Cut the walk into the chains and give each the nearest free scan ports
# Each chain starts at the end nearer its scan input. Chains are matched to the ports by their place along
# the south edge.
set pieces {}
set start 0
foreach length $lengths {
  lappend pieces [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}
proc piece_x {piece} {
  set sum 0.0
  foreach inst $piece {
    set box [$inst getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
  }
  return [expr {$sum / [llength $piece]}]
}
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set piece_order {}
set port_order {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend piece_order [list $index [piece_x [lindex $pieces $index]]]
  lappend port_order [list $index [lindex [port_centre [port "test_scan_in\[$index\]"]] 0]]
}
set piece_order [lsort -real -index 1 $piece_order]
set port_order [lsort -integer -index 1 $port_order]
set chains [lrepeat $chain_count {}]
foreach piece_entry $piece_order port_entry $port_order {
  set piece [lindex $pieces [lindex $piece_entry 0]]
  set chain [lindex $port_entry 0]
  set in_pin [port_centre [port "test_scan_in\[$chain\]"]]
  set out_pin [port_centre [port "test_scan_out\[$chain\]"]]
  set head [centre_of [lindex $piece 0]]
  set tail [centre_of [lindex $piece end]]
  if {[distance $in_pin $tail] + [distance $tail $out_pin] < [distance $in_pin $head] + [distance $head $out_pin]} {
    set piece [lreverse $piece]
  }
  lset chains $chain $piece
}

# Stitch the chains and drop the scan ties
set scan_enable [input_net [port test_scan_en]]
set test_mode [input_net [port test_mode]]
set scan_out_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set tied_nets [dict create]
set link_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [input_net [port "test_scan_in\[$chain\]"]]
  foreach inst [lindex $chains $chain] {
    foreach pin {SE SI} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        if {[tie_driver $net] eq "NULL"} {
          error "chains: [$inst getName]/$pin is on [$net getName], which no tie drives"
        }
        dict set tied_nets [$net getName] $net
        $iterm disconnect
      }
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst "scan_link_[incr link_count]"]
  }

  # Gate the chain's last flop with test_mode
  # The interface keeps every scan output low in functional mode, where test_mode is low, and the last flop
  # toggles there. route-3's final netlist, stitched without this gate, failed every gate-level run that
  # checks it. The gate stands on the last flop and the next legalization moves it into a free site.
  set last [lindex $chains $chain end]
  set gate [odb::dbInst_create $block $scan_out_gate "scan_out_gate_$chain"]
  set box [$last getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated
  set previous $gated

  # Drive the scan output from the gate
  # buffer_ports may have put a buffer between the port and its tie, in which case the buffer's input moves.
  set bterm [port "test_scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    $bterm connect $previous
    continue
  }
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "chains: nothing drives test_scan_out\[$chain\]"
  }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {[string match TIELO* $driver_master]} {
    $bterm disconnect
    $bterm connect $previous
    dict set tied_nets [$port_net getName] $port_net
  } elseif {[string match BUF* $driver_master]} {
    set buffer_in [$driver_inst findITerm A]
    set tied [$buffer_in getNet]
    if {$tied eq "NULL" || [tie_driver $tied] eq "NULL"} {
      error "chains: the buffer on test_scan_out\[$chain\] is not fed by a tie"
    }
    $buffer_in disconnect
    $buffer_in connect $previous
    dict set tied_nets [$tied getName] $tied
  } else {
    error "chains: test_scan_out\[$chain\] is driven by $driver_master, not by a tie"
  }
}

set removed 0
dict for {name net} $tied_nets {
  if {[remove_if_idle $net]} {
    incr removed
  }
}
puts "chains: removed $removed tie nets with their tie cells"

# Check the rules
set left 0
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    incr left
  }
}
if {$left} {
  error "chains: $left scan tie cells left"
}
set seen [dict create]
set shortest [lindex $lengths end]
set longest [lindex $lengths 0]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach inst [lindex $chains $chain] {
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      error "chains: $name is in chains [dict get $seen $name] and $chain"
    }
    if {[string match $synchronizer_pattern $name]} {
      error "chains: chain $chain runs through the reset synchronizer at $name"
    }
    dict set seen $name $chain
  }
}
if {[dict size $seen] != $flop_count} {
  error "chains: [dict size $seen] of $flop_count scan flops are in a chain"
}
if {($longest - $shortest) > $spread_limit * $longest} {
  error "chains: lengths $shortest to $longest differ by more than 5%"
}

# Report the chains and write their order
set dbu [$block getDbUnitsPerMicron]
file mkdir build/flow
set list_file [open build/flow/scan_chains.txt w]
puts $list_file "# chain position instance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set wire 0
  set last {}
  set position 0
  foreach inst $members {
    set box [$inst getBBox]
    set here [list [$box xMin] [$box yMin]]
    if {$last ne {}} {
      set wire [expr {$wire + [distance $last $here]}]
    }
    set last $here
    puts $list_file "$chain $position [$inst getName]"
    incr position
  }
  puts [format "chains: chain %d length %d first %s last %s span %.0f um" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName] [expr {double($wire) / $dbu}]]
}
close $list_file
puts "chains: lengths $shortest to $longest, order in build/flow/scan_chains.txt"

# Legalize the scan input buffers and scan output gates beside the tree
global_connect
detailed_placement
check_placement -verbose
write_db $output.odb

# Write the netlist for gate simulation without taps, fill and end caps
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output.v

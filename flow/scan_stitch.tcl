# bmu scan chain stitching

set input build/flow/3_place.odb
if {[info exists ::env(BMU_STITCH_INPUT)]} {
  set input $::env(BMU_STITCH_INPUT)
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

# Cut the die into four columns of four chains each, then each column into four regions by height
set regions {}
set by_x [lsort -integer -index 0 $flops]
set start 0
for {set column 0} {$column < 4} {incr column} {
  set column_lengths [lrange $lengths [expr {4 * $column}] [expr {4 * $column + 3}]]
  set column_size [tcl::mathop::+ {*}$column_lengths]
  set column_flops [lsort -integer -index 1 [lrange $by_x $start [expr {$start + $column_size - 1}]]]
  incr start $column_size
  set row_start 0
  foreach length $column_lengths {
    set region [lrange $column_flops $row_start [expr {$row_start + $length - 1}]]
    incr row_start $length
    lappend regions $region
  }
}

# Order a region by a serpentine walk over horizontal stripes
# The stripe count balances the walk across each stripe against the hops between flops within it,
# which for a uniform spread is sqrt(n * height / (3 * width)).
proc serpentine {region} {
  set xs [lmap flop $region {lindex $flop 0}]
  set ys [lmap flop $region {lindex $flop 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set count [llength $region]
  set stripes [expr {max(1, min($count, round(sqrt($count * double($height) / (3.0 * $width)))))}]
  set by_y [lsort -integer -index 1 $region]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $count / $stripes}]
    set last [expr {($stripe + 1) * $count / $stripes - 1}]
    set row [lsort -integer -index 0 [lrange $by_y $first $last]]
    if {$stripe % 2} {
      set row [lreverse $row]
    }
    lappend order {*}$row
  }
  return $order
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

# Order each region and turn it so that it starts near its scan input and ends near its scan output
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [serpentine [lindex $regions $chain]]
  set in_pin [port_centre [port "test_scan_in\[$chain\]"]]
  set out_pin [port_centre [port "test_scan_out\[$chain\]"]]
  set head [lrange [lindex $order 0] 0 1]
  set tail [lrange [lindex $order end] 0 1]
  if {[distance $in_pin $tail] + [distance $tail $out_pin] < [distance $in_pin $head] + [distance $head $out_pin]} {
    set order [lreverse $order]
  }
  lappend chains [lmap flop $order {lindex $flop 2}]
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

write_db build/flow/3_3_chains.odb

# Write the netlist for gate simulation without taps, fill and end caps
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical build/flow/3_3_chains.v

# bmu clock tree

read_db build/flow/$::env(BMU_FROM).odb
set scenes {func {slow fast}}
source flow/corners.tcl
source flow/clocked.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires on M5
# The platform's clock estimate (51 ohm/um) is well above M5's 19, which would size the tree for wires it never gets.
set_wire_rc -clock -layer M5

# Tree buffers
set tree_buffers {BUFx12f_ASAP7_75t_L}
set tree_root_buffer BUFx12f_ASAP7_75t_L

# Find a buffer's output pin
proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: [$inst getName] has no output"
}

# Collect the register leaves below a clock net
# A register leaf is a tree buffer that drives some cell other than a tree buffer or a clock gate. The tree
# builder gives the clock gates a tree of their own, whose leaves are early by a gate and a gated tree.
proc register_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $::tree_buffers} {
        set output [[buffer_output $inst] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        set leaf 1
      }
    }
    set driver [$net getFirstOutput]
    if {$leaf && $driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $::tree_buffers} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# Move the clock mux under the clock pin
# The root sits in the middle of the spine, straight south of clk_core on the north edge.
set clock_pin [[$block findBTerm clk_core] getBBox]
set root_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set core [$block getCoreArea]
set spine_y [expr {([$core yMin] + [$core yMax]) / 2}]
set row_height [expr {round(0.27 * $dbu)}]
set spine_y [expr {$spine_y - ($spine_y - [$core yMin]) % $row_height}]
foreach {name offset} {u_clock_mux.u_mux 0 u_clock_mux.u_select_inv -1.0} {
  set inst [$block findInst $name]
  $inst setLocation [expr {$root_x + round($offset * $dbu)}] $spine_y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach name {u_clock_mux.u_mux u_clock_mux.u_select_inv} {
  set box [[$block findInst $name] getBBox]
  puts [format "cts: %s at (%.2f, %.2f) um" $name [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}]]
}

# Take the SRAM clock pins off the clock
# The tree builder would put the macros on a tree of their own, clocked well before the flops, so they go back
# on the register tree once it is built. The register files have a read and a write clock (rclk, wclk).
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins disconnected"

# Build the tree
# The tree gets no non-default rule, because repair_timing after the tree can stop with ODB-0445 on one. Dummy
# loads are left out, because the tree builder stops on its choice of dummy (CTS-0118 on INVx13_ASAP7_75t_SL).
repair_clock_inverters
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer -sink_clustering_enable \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Split the leaves whose sinks lie far apart (flow/clock_leaves.tcl)
# A trial on a global placement cut at 50, 70 and 80 um: each left every clock pin under 60 ps at TT on
# placement parasitics (2, 19 and 23 pins over 40 ps, with 2,142, 1,301 and 975 new buffers). 70 um keeps
# some of that margin for the routed wires.
source flow/clock_leaves.tcl
set leaf_span 70
split_wide_leaves $block $tree_buffers $leaf_span

# Rebuild the gated trees with wide branch nets (flow/clock_leaves.tcl)
set branch_span 50
rebuild_wide_gated_trees $block $tree_buffers $branch_span 8

# Hang each SRAM clock pin on the register tree
# Each pin gets a buffer of its own beside the macro. In a trial, hanging the pins on the leaves themselves
# left the north banks 250 ps late, with up to five macros on one leaf 90 um away.
# A frame-store macro's write data and row come from registers behind its bank's write gate, whose branch is
# shallower than the ungated leaves. Fed at the depth of the nearest ungated leaf, or three levels above it,
# the frame-store macros' 50 ps input hold was short by up to 123 ps and 105 ps at FF, and the hold repair
# that followed (18,870 and 14,852 buffers) did not fit the collar channels (runs/route-2.rst). So each
# frame-store macro is fed from the tree net one level above its bank's write gate, and is clocked ahead of
# every register behind that gate. Write setup keeps hundreds of ps (50 ps setup against a register beside
# the pin), the read path gains what the macro clock gains, and the read side's hold has the macro's 196 ps
# clock-to-output at FF. The other macros, whose inputs come from ungated registers, are fed from three
# levels above their nearest register leaf.
set macro_levels 3
set gate_levels 2
proc tree_net_above {net levels} {
  for {set level 1} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni $::tree_buffers} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}
proc macro_feed {macro leaf} {
  set name [$macro getName]
  if {[regsub {\.u_half_(lo|hi)\.u_macro$} $name {.u_write_gate.u_icg} gate_name]} {
    set gate [$::block findInst $gate_name]
    if {$gate eq "NULL"} {
      error "cts: no write gate $gate_name for $name"
    }
    return [tree_net_above [[$gate findITerm CLK] getNet] $::gate_levels]
  }
  return [tree_net_above [[$leaf findITerm A] getNet] $::macro_levels]
}
set macro_buffer [[ord::get_db] findMaster $tree_root_buffer]
set count 0
foreach entry $macro_clocks {
  lassign $entry iterm net
  if {![info exists leaves($net)]} {
    set leaves($net) [register_leaves $net]
  }
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest {}
  set distance {}
  foreach leaf $leaves($net) {
    set box [$leaf getBBox]
    set leaf_distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)
      + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance eq {} || $leaf_distance < $distance} {
      set nearest $leaf
      set distance $leaf_distance
    }
  }
  if {$nearest eq {}} {
    error "cts: no register leaf below [$net getName] for [[$iterm getInst] getName]"
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$count]
  set macro_net [odb::dbNet_create $block clknet_macro_$count]
  $macro_net setSigType CLOCK
  set feed [macro_feed [$iterm getInst] $nearest]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on clkbuf_macro_%d, fed from %s (nearest leaf %s %.1f um away)" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $count [$feed getName] [$nearest getName] \
    [expr {double($distance) / $dbu}]]
  incr count
}
detailed_placement

# Clocks are propagated from here
set ::clock_tree_built 1
read_sdc -mode func constraints/bmu_func.sdc
estimate_parasitics -placement

# Bring the port registers within 40 ps of their mean arrival at SS, in up to four rounds (flow/port_balance.tcl)
# As this two-corner session reads the arrivals, three rounds took route-6's repaired tree from -74.6/+50.9 ps
# about the mean to -46.2/+42.2 ps (76 buffers), where sign-off allows 50 ps. Read at SS alone
# (scripts/clock_report.tcl), a trial of this stage on route-6's chains still spread them from -60.0 to
# +50.6 ps (196 of 1,415 beyond 50 ps), against about -74 to +51 ps without the step: the session's arrivals
# are not one corner's, so the step still needs a one-corner measure.
source flow/port_balance.tcl
balance_port_registers $block $tree_buffers 40 4
detailed_placement
estimate_parasitics -placement
report_clock_skew -scenes func_slow
report_clock_skew -scenes func_fast
report_mode_line 4_1_cts_tree func

# Worst hold slack at each SRAM's inputs, before repair
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set worst {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && ($worst eq {} || $slack < $worst)} {
      set worst $slack
    }
  }
  puts "cts: [$inst getName] worst input hold slack $worst ps"
}

# Repair setup at the slow corner and hold at the fast corner
# BMU_SETUP_MAX_ITER caps the setup repair, as in the mode sessions. Uncapped, route-3's repair here ran for
# most of the stage's 2 h 8 min, and its mbist session went on from where it stopped.
leave_scan_inputs_to_shift
set setup_options {}
if {[info exists ::env(BMU_SETUP_MAX_ITER)] && $::env(BMU_SETUP_MAX_ITER) ne ""} {
  lappend setup_options -max_iterations $::env(BMU_SETUP_MAX_ITER)
  puts "cts: setup repair capped at $::env(BMU_SETUP_MAX_ITER) iterations"
}
repair_timing -setup -skip_last_gasp -repair_tns $setup_tns_percent {*}$setup_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_mode_line 4_1_cts func
write_db build/flow/4_1_cts.odb

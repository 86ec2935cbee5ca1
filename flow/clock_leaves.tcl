# Split the clock tree's wide leaves and rebuild wide gated trees
#
# The tree builder stops its H-tree at 15 sinks a leaf, however far apart they lie. A window row's 27
# registers are each placed by the lookup logic that reads them, so its two leaves spanned 100 to 150 um
# (half perimeter of the sinks' box), and on a trial global placement they reached 125 ps of clock-pin slew
# at TT on placement parasitics, against the 60 ps that sign-off takes for ASAP7 (1,688 pins over, all in
# window rows; every other leaf stayed under 47 ps, at up to 116 um). split_wide_leaves cuts each leaf whose
# sinks span more than max_span um in two across its longer side, drives the second half from a new buffer
# of the leaf's own type fed from the leaf buffer's input net (so both halves keep the leaf's depth), puts
# each buffer at its half's centroid, and repeats on both halves. The caller legalizes afterwards.

proc leaf_sinks {net buffers} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $buffers || [$master isBlock] || [string match ICG* [$master getName]]} {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}

proc sinks_box {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  return [list $xs $ys]
}

proc split_wide_leaves {block buffers max_span} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($max_span * $dbu)}]
  set pending {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $buffers} {
      continue
    }
    lappend pending $net
  }
  set splits 0
  set widest 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set sinks [leaf_sinks $net $buffers]
    if {[llength $sinks] < 2} {
      continue
    }
    lassign [sinks_box $sinks] xs ys
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$x_span + $y_span <= $limit} {
      continue
    }
    if {$x_span + $y_span > $widest} {
      set widest [expr {$x_span + $y_span}]
    }
    # Order the sinks along the longer side and cut at the middle
    set keyed {}
    foreach iterm $sinks x $xs y $ys {
      lappend keyed [list [expr {$x_span >= $y_span ? $x : $y}] $iterm $x $y]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set first [lrange $keyed 0 [expr {$half - 1}]]
    set second [lrange $keyed $half end]

    set old_buffer [[$net getFirstOutput] getInst]
    set input_net [[$old_buffer findITerm A] getNet]
    set master [$old_buffer getMaster]
    set buffer [odb::dbInst_create $block $master clkbuf_split_$splits]
    set new_net [odb::dbNet_create $block clknet_split_$splits]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $new_net
    foreach entry $second {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $new_net
    }
    foreach {inst part} [list $old_buffer $first $buffer $second] {
      set sx 0
      set sy 0
      foreach entry $part {
        incr sx [lindex $entry 2]
        incr sy [lindex $entry 3]
      }
      set n [llength $part]
      $inst setLocation [expr {$sx / $n}] [expr {$sy / $n}]
      $inst setPlacementStatus PLACED
    }
    incr splits
    lappend pending $net $new_net
  }
  puts [format "clock_leaves: %d leaves split, widest %.1f um before, limit %.1f um" $splits \
    [expr {double($widest) / $dbu}] $max_span]
  return $splits
}

# Rebuild the wide gated trees
#
# Below a clock gate the tree builder stops its H-tree once a branch holds 15 clustered sinks or fewer, so one
# branch buffer may drive leaf buffers that lie on both sides of a frame-store macro. On repair-4's tree one
# branch buffer below bank 0's write gate drove 10 leaf buffers in two collar channels and the spine on a net
# of 144 um, which the global router took 302 um long around the macro; at FF its far leaf buffers switched
# 171 ps after its near ones, against 25 ps on the tree stage's estimate. Cutting such nets in two as the leaves are cut only moved
# the spread to the net above them (209 ps on the east gate's top net). rebuild_wide_gated_trees takes each
# gate whose tree has a net of three or more buffers spanning more than max_span um, removes the buffers
# between the gate's first buffer and its leaf buffers, and puts in their place levels of bisection, every
# leaf buffer at the same depth, until each new net's taps span max_span um or less and number fanout or
# fewer. Each new buffer stands at its half's centroid; the caller legalizes afterwards.

# Split a net's input pins into tree buffers and other cells
proc tree_part {net buffers} {
  set taps {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] in $buffers} {
      lappend taps [$iterm getInst]
    } else {
      incr others
    }
  }
  return [list $taps $others]
}

# Centres and spans of a group of cells
proc group_span {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $xs $ys $x_span $y_span]
}

# Halve a group across its longer side
proc halves {insts} {
  lassign [group_span $insts] xs ys x_span y_span
  set keyed {}
  foreach inst $insts x $xs y $ys {
    lappend keyed [list [expr {$x_span >= $y_span ? $x : $y}] $inst $x $y]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  return [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]]
}

# Count the bisections that bring every group within the span and the fanout
proc levels_needed {insts limit fanout} {
  lassign [group_span $insts] xs ys x_span y_span
  if {[llength $insts] <= 1 || ($x_span + $y_span <= $limit && [llength $insts] <= $fanout)} {
    return 0
  }
  set deepest 0
  foreach part [halves $insts] {
    set members {}
    foreach entry $part {
      lappend members [lindex $entry 1]
    }
    set deepest [expr {max($deepest, [levels_needed $members $limit $fanout])}]
  }
  return [expr {$deepest + 1}]
}

# Hang the leaf buffers below a net through the given number of levels
proc build_levels {block master net insts levels} {
  if {$levels == 0} {
    foreach inst $insts {
      [$inst findITerm A] connect $net
    }
    return 0
  }
  set made 0
  set parts [expr {[llength $insts] > 1 ? [halves $insts] : [list [list [list 0 [lindex $insts 0] 0 0]]]}]
  foreach part $parts {
    set members {}
    set sx 0
    set sy 0
    foreach entry $part {
      set inst [lindex $entry 1]
      lappend members $inst
      set box [$inst getBBox]
      incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set n [llength $members]
    set buffer [odb::dbInst_create $block $master clkbuf_gated_$::gated_count]
    set output [odb::dbNet_create $block clknet_gated_$::gated_count]
    incr ::gated_count
    incr made
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$sx / $n}] [expr {$sy / $n}]
    $buffer setPlacementStatus PLACED
    incr made [build_levels $block $master $output $members [expr {$levels - 1}]]
  }
  return $made
}

set gated_count 0
proc rebuild_wide_gated_trees {block buffers max_span fanout} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($max_span * $dbu)}]
  set rebuilt 0
  set removed 0
  set added 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    lassign [tree_part [[$gate findITerm GCLK] getNet] $buffers] top others
    if {[llength $top] != 1 || $others != 0} {
      continue
    }
    set root [lindex $top 0]
    set root_net [[$root findITerm Y] getNet]

    # Walk the tree below the root buffer into branch buffers and leaf buffers
    set branches {}
    set leaves {}
    set wide 0
    set mixed 0
    set pending [list $root_net]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      lassign [tree_part $net $buffers] taps others
      if {[llength $taps] > 0 && $others > 0} {
        set mixed 1
        break
      }
      if {[llength $taps] >= 3} {
        lassign [group_span $taps] xs ys x_span y_span
        if {$x_span + $y_span > $limit} {
          set wide 1
        }
      }
      foreach tap $taps {
        set output [[$tap findITerm Y] getNet]
        lassign [tree_part $output $buffers] below below_others
        if {[llength $below] == 0} {
          lappend leaves $tap
        } else {
          lappend branches $tap
          lappend pending $output
        }
      }
    }
    if {$mixed || !$wide || [llength $branches] == 0} {
      continue
    }

    # Replace the branch buffers by equal levels of bisection
    foreach leaf $leaves {
      [$leaf findITerm A] disconnect
    }
    foreach branch $branches {
      set output [[$branch findITerm Y] getNet]
      odb::dbInst_destroy $branch
      odb::dbNet_destroy $output
      incr removed
    }
    set levels [levels_needed $leaves $limit $fanout]
    incr added [build_levels $block [$root getMaster] $root_net $leaves $levels]
    incr rebuilt
    puts [format "clock_leaves: %s rebuilt, %d leaf buffers on %d levels" [$gate getName] [llength $leaves] $levels]
  }
  puts "clock_leaves: $rebuilt gated trees rebuilt, $removed branch buffers removed, $added added"
  return $rebuilt
}

# Split the clock tree's wide leaves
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

# bmu clock gates by sink cluster

read_db build/flow/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cluster size
# A gate is cloned for each cluster of its registers that spans more than this, and every gate stands at the
# middle of its own registers, so that no gated tree runs far. On route-7's placement 60 um gives the window
# rows about 1,900 clones and the other gates about 200 (the frame store's write and slot gates, the egress
# stages, the ingress inputs). At 24 um the rows took 4,481 clones, and legalizing the tree's buffers among
# them failed (DPL-0036).
set span_limit [expr {round(60 * $dbu)}]

# Split sinks in halves across their wider side until each cluster is small
proc clusters {sinks limit} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $limit || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] [clusters [lrange $sorted $half end] $limit]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys]}]
}

# Place a gate at the middle of its sinks
proc place_at {inst sinks} {
  set master [$inst getMaster]
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / double([llength $sinks]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Collect the gates whose every sink is a register
set gates {}
set skipped 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks {}
  set registers_only 1
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {![regexp {^(SDF|DFF)} [[$sink getMaster] getName]]} {
      set registers_only 0
      break
    }
    lappend sinks [concat [centre $sink] [list $iterm]]
  }
  if {!$registers_only || [llength $sinks] == 0} {
    incr skipped
    continue
  }
  lappend gates [list $inst $sinks]
}
puts "gates: [llength $gates] clock gates drive registers only, $skipped drive other cells and stay"

# Clone each wide gate by cluster and move every gate to its registers
set clones 0
set widest_before 0
set widest_after 0
foreach entry $gates {
  lassign $entry gate sinks
  set widest_before [expr {max($widest_before, [span $sinks])}]
  set parts [clusters $sinks $span_limit]
  place_at $gate [lindex $parts 0]
  set widest_after [expr {max($widest_after, [span [lindex $parts 0]])}]
  set gated [[$gate findITerm GCLK] getNet]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_$index"]
    $net setSigType [$gated getSigType]
    [$clone findITerm GCLK] connect $net
    foreach sink $part {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    place_at $clone $part
    set widest_after [expr {max($widest_after, [span $part])}]
    incr clones
  }
}
puts [format "gates: %d clones added, widest register spread %.1f um before and %.1f um after" $clones \
  [expr {double($widest_before) / $dbu}] [expr {double($widest_after) / $dbu}]]

# Legalize and connect the clones' supplies
global_connect
detailed_placement
check_placement -verbose

# Report the densest square of gates
set bins [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    dict incr bins "[expr {$x / (10 * $dbu)}] [expr {$y / (10 * $dbu)}]"
  }
}
set densest 0
dict for {bin count} $bins {
  set densest [expr {max($densest, $count)}]
}
puts "gates: at most $densest clock gates in one 10 um square"
write_db build/flow/3_3_gates.odb

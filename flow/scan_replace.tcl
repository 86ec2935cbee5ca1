# bmu scan flop replacement

read_db build/flow/2_1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Sort the flops
# The reset synchronizer keeps its own flops and stays out of the chains. Every other flop must be a plain
# DFFHQN, which has the same function as SDFHx1 with SE low (both give QN only).
set synchronizer_pattern {u_reset_sync.*}
set flops {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] && ![string match SDF* $master]} {
    continue
  }
  if {[string match $synchronizer_pattern [$inst getName]]} {
    lappend kept [$inst getName]
  } elseif {[string match DFFHQN* $master]} {
    lappend flops $inst
  } else {
    error "scan: [$inst getName] is a $master outside the reset synchronizer and has no scan twin"
  }
}
if {[llength $kept] < 2 || [llength $kept] > 3} {
  error "scan: expected two or three reset synchronizer flops, found [llength $kept]"
}
puts "scan: replacing [llength $flops] flops, keeping [join $kept {, }]"

# Swap each flop for SDFHx1 under its own name
# The scan enable and scan input share one tie-low cell per flop until the chains are stitched.
set count 0
foreach inst $flops {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_replaced"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst

  set tie [odb::dbInst_create $block $tie_master "scan_tie_$count"]
  set tie_net [odb::dbNet_create $block "scan_tie_$count"]
  [$tie findITerm L] connect $tie_net
  [$scan_flop findITerm SE] connect $tie_net
  [$scan_flop findITerm SI] connect $tie_net
  incr count
}

# Check that no plain flop is left
set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "scan: $left plain flops left"
}
puts "scan: $count flops now SDFHx1_ASAP7_75t_R with tied scan pins"

write_db build/flow/2_2_scan.odb

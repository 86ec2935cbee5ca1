# Clock-pin slew and port-register arrivals at one corner, for the clock tree's closure
#
# BMU_DB names the database, BMU_CORNER is SS, TT or FF (one corner a session), BMU_MODE the mode (func by
# default) and BMU_SPEF a SPEF to read; without it the placement estimate of flow/cts.tcl is used (clock wires
# on M5). The report prints the clock-pin slew distribution against 60 ps, the worst pins with their drivers,
# and the spread of the port registers' clock arrivals about their mean against 50 ps.
# It fails if it finds no register clock pin or no port register, since an empty report is no figure.

set corner $::env(BMU_CORNER)
set mode [expr {[info exists ::env(BMU_MODE)] ? $::env(BMU_MODE) : "func"}]
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set kit_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach vt {RVT LVT SLVT} {
  foreach {group date} $kit_dates {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(BMU_DB)
set ::clock_tree_built 1
read_sdc constraints/bmu_$mode.sdc
source $platform/setRC.tcl
if {[info exists ::env(BMU_SPEF)] && $::env(BMU_SPEF) ne ""} {
  read_spef $::env(BMU_SPEF)
  set parasitics "SPEF $::env(BMU_SPEF)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set limit 60.0
set port_limit 50.0

# Clock pins: every register's, and the clock gates'
set pins [all_registers -clock_pins]
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"]
set pins [concat $pins $gate_pins]
if {[llength $pins] == 0} {
  error "clock_report: no clock pin found"
}
set over 0
set worst {}
set max_slew {}
set max_pin {}
set bins {0 0 0 0 0 0}
set edges {40 60 100 200 400}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "clock_report: no slew at [get_full_name $pin]"
  }
  set bin 0
  foreach edge $edges {
    if {$slew > $edge} {
      incr bin
    }
  }
  lset bins $bin [expr {[lindex $bins $bin] + 1}]
  if {$max_slew eq {} || $slew > $max_slew} {
    set max_slew $slew
    set max_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
    lappend worst [list $slew [get_full_name $pin]]
  }
}
puts [format "clock_report: %s %s, %s: %d clock pins, %d over %.0f ps" $mode $corner $parasitics [llength $pins] \
  $over $limit]
puts [format "clock_report: worst clock-pin slew %.1f ps at %s" $max_slew $max_pin]
puts "clock_report: slew bins (ps) <=40 [lindex $bins 0], 40-60 [lindex $bins 1], 60-100 [lindex $bins 2],\
  100-200 [lindex $bins 3], 200-400 [lindex $bins 4], >400 [lindex $bins 5]"

# Worst pins with the cell that drives their clock net
set shown 0
foreach entry [lsort -real -decreasing -index 0 $worst] {
  lassign $entry slew name
  set net [get_nets -of_objects [get_pins $name]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set driver_cell [expr {[llength $driver] ? [get_property [get_cells -of_objects $driver] ref_name] : "port"}]
  set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
  puts [format "clock_report: slew %.1f ps %s net %s driver %s %s fanout %d" $slew $name [get_full_name $net] \
    [expr {[llength $driver] ? [get_full_name $driver] : "-"}] $driver_cell $fanout]
  if {[incr shown] >= 30} {
    break
  }
}

# Drivers of the over-limit pins, by cell type
set by_type [dict create]
foreach entry $worst {
  set net [get_nets -of_objects [get_pins [lindex $entry 1]]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set type [expr {[llength $driver] ? [get_property [get_cells -of_objects $driver] ref_name] : "port"}]
  dict incr by_type $type
}
dict for {type count} $by_type {
  puts "clock_report: over-limit pins driven by $type: $count"
}

# Over-limit pins by the clock net that their tree was built for, indices folded
set by_root [dict create]
foreach entry $worst {
  set net [get_full_name [get_nets -of_objects [get_pins [lindex $entry 1]]]]
  regsub {^clknet_[0-9_]*(leaf_)?} $net {} root
  regsub -all {\[[0-9]+\]} $root {[*]} root
  dict incr by_root $root
}
foreach {root count} [lsort -stride 2 -index 1 -integer -decreasing $by_root] {
  puts "clock_report: over-limit pins below $root: $count"
}

# Port registers: registers that an input reaches or that reach an output, other than through the clock
set port_regs [dict create]
set inputs [all_inputs -no_clocks]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[llength [get_pins -of_objects $cell -filter "is_clock == 1"]]} {
    dict set port_regs [get_full_name $cell] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin direction] eq "input" && ![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
    dict set port_regs [get_full_name $cell] 1
  }
}
# Clock gates on port paths are clocked ahead of their gated trees by design, and are listed apart
set gates 0
foreach cell [dict keys $port_regs] {
  if {[string match ICG* [get_property [get_cells $cell] ref_name]]} {
    dict unset port_regs $cell
    incr gates
  }
}
puts "clock_report: $gates clock gates on port paths left out"
set arrivals {}
foreach cell [dict keys $port_regs] {
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "is_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals [list $arrival $cell]
    }
  }
}
if {[llength $arrivals] == 0} {
  error "clock_report: no port register found"
}
set sum 0.0
foreach entry $arrivals {
  set sum [expr {$sum + [lindex $entry 0]}]
}
set mean [expr {$sum / [llength $arrivals]}]
set outside 0
set far {}
foreach entry $arrivals {
  set offset [expr {[lindex $entry 0] - $mean}]
  if {abs($offset) > $port_limit} {
    incr outside
  }
  lappend far [list $offset [lindex $entry 1]]
}
set far [lsort -real -index 0 $far]
puts [format "clock_report: %d port registers, mean arrival %.1f ps, earliest %+.1f, latest %+.1f, %d beyond %.0f ps" \
  [llength $arrivals] $mean [lindex $far 0 0] [lindex $far end 0] $outside $port_limit]
foreach entry [concat [lrange $far 0 9] [lrange $far end-9 end]] {
  puts [format "clock_report: port register %+.1f ps %s" {*}$entry]
}

# bmu global placement with the checks that stop a landing

read_db build/flow/2_3_pdn.odb
set scenes {func {slow fast}}
source flow/corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Fail on unclocked registers and unconstrained endpoints in the main mode; signoff's early run checks every mode
set errors [sta::check_timing_cmd 0 0 0 1 1 1 0]
foreach error $errors {
  puts "gpl: [lindex $error 0]"
  foreach object [lrange $error 1 10] {
    puts "gpl:   $object"
  }
  incr failures
}
puts "gpl: timing-check errors [llength $errors]"

# Fail on a macro that lies outside the core, off the grid or on another macro
set core [$block getCoreArea]
set grid [expr {round(0.001 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    puts "gpl: macro $name is not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "gpl: macro $name lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "gpl: macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "gpl: macro $name overlaps [$other getName]"
      incr failures
    }
  }
}
puts "gpl: [llength $macros] macros checked"

# Fail on a supply pin that is on no supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "gpl: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
puts "gpl: supply pins on no net $open_supplies"
if {$open_supplies > 0} {
  incr failures
}

# Place as the placement stage does, without repair
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.0
buffer_ports
set gate_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match ICG* [$master getName]]} {
      lappend gate_masters [$master getName]
    }
  }
}
set_placement_padding -masters $gate_masters -left 2 -right 2
set density 0.60
global_placement -skip_io -density $density
source flow/pins.tcl
global_placement -routability_driven -density $density

# Legalize, so that keep-outs and rows can be judged
detailed_placement

# Report the placed timing without repair, as a guide
estimate_parasitics -placement
set scene [sta::find_scene func_slow]
puts [format "gpl: func setup WNS %.1f ps before repair" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]

write_db build/flow/3_1_gpl.odb
if {$failures > 0} {
  puts "gpl: FAIL ($failures checks)"
  exit 1
}
puts "gpl: PASS"

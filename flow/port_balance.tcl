# Bring the port registers' clock arrivals near their mean
#
# The port budgets count from the mean clock arrival at the registers on port paths, and sign-off wants each
# of them within 50 ps of that mean at every corner (ASAP7). route-6's tree, after its repair, spread them from
# -74.0 to +51.5 ps at SS on placement parasitics (268 of 1,420 beyond 50 ps): the ingress's input registers
# behind their clock gate and the chains' first flops early, the egress's TX registers late.
# balance_port_registers hangs, in each round, the port registers of a leaf that are earlier than the mean by
# more than the window on a new buffer of the tree's type beside them, and stops when none is. Late registers
# are left as they are: hung one level up the tree in a trial, they loaded the upper nets and made everything
# below them later (the spread grew to +125.9 ps). Clock gates are left alone, since they are clocked ahead of
# their gated trees by design. On route-6's repaired tree (window 40 ps, three rounds) the registers went to
# -46.2 to +42.2 ps about the mean, with 76 buffers, as a session with the slow and fast scenes reads them; a
# report at SS alone read the tree stage with this step at -60.0 to +50.6 ps. The caller's timer must have the
# mode's SDC and the slow scene; the caller legalizes afterwards.

# Registers that a data input reaches or that reach an output, as instance names
proc port_register_names {} {
  set names [dict create]
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
      dict set names [get_full_name $cell] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin direction] eq "input" && ![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
      dict set names [get_full_name $cell] 1
    }
  }
  set registers {}
  foreach name [dict keys $names] {
    set cell [get_cells $name]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    if {[llength [get_pins -of_objects $cell -filter "is_clock == 1"]]} {
      lappend registers $name
    }
  }
  return $registers
}

# Each register's clock pin and its arrival at the slow scene
proc port_register_arrivals {block registers} {
  set arrivals {}
  foreach name $registers {
    set pin [lindex [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"] 0]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lappend arrivals [list $arrival $iterm]
  }
  return $arrivals
}

proc balance_port_registers {block buffers window rounds} {
  set registers [port_register_names]
  if {[llength $registers] == 0} {
    error "port_balance: no port register found"
  }
  set master [[ord::get_db] findMaster [lindex $buffers 0]]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [port_register_arrivals $block $registers]
    set sum 0.0
    foreach entry $arrivals {
      set sum [expr {$sum + [lindex $entry 0]}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    set early [dict create]
    set late {}
    set low 0.0
    set high 0.0
    foreach entry $arrivals {
      lassign $entry arrival iterm
      set offset [expr {$arrival - $mean}]
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
      if {$offset < -$window} {
        dict lappend early [[$iterm getNet] getName] $iterm
      } elseif {$offset > $window} {
        lappend late $iterm
      }
    }
    puts [format "port_balance: round %d, %d registers, mean %.1f ps, from %+.1f to %+.1f ps, %d early and %d late\
      beyond %.0f ps" $round [llength $arrivals] $mean $low $high [llength [concat {*}[dict values $early]]] \
      [llength $late] $window]
    if {[dict size $early] == 0} {
      break
    }
    # Early registers of a leaf share a new buffer below it
    dict for {net_name iterms} $early {
      set net [$block findNet $net_name]
      set buffer [odb::dbInst_create $block $master clkbuf_port_$added]
      set new_net [odb::dbNet_create $block clknet_port_$added]
      $new_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      set sx 0
      set sy 0
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $new_net
        set box [[$iterm getInst] getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set n [llength $iterms]
      $buffer setLocation [expr {$sx / $n}] [expr {$sy / $n}]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  puts "port_balance: $added buffers added"
}

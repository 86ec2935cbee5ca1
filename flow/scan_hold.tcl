# bmu hold on the scan inputs by delay cells
#
# Sourced by the shift session (flow/repair_mode.tcl) and the global-route stage, each ahead of its hold
# repair. On route-2's tree, 8,205 scan inputs were below the 10 ps hold margin, worst -120 ps, most of them
# links between flops on branches of the tree with different insertion delays. repair_timing -hold had not
# ended on them after 81 minutes. This procedure puts delay cells in front of each failing SI pin instead:
# a round inserts one cell at every SI pin whose hold slack, the worst over the session's scenes, is below
# the margin, then times again, until none is left or the rounds run out. Each cell is placed at its flop;
# the session's detailed_placement legalizes them.
#
# The cell is a buffer, so the chain's polarity and the flops' values do not change. The SI pin is read only
# while test_scan_en is high, so only shift paths gain delay, and shift has hundreds of ps of setup slack.

proc scan_hold_delay {cell margin rounds} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "scan_hold: no master $cell"
  }
  set pins [get_pins */SI]
  if {[llength $pins] == 0} {
    error "scan_hold: no scan input pins"
  }
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set failing {}
    set worst 1e9
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {$slack < $margin} {
        lappend failing $pin
        if {$slack < $worst} {
          set worst $slack
        }
      }
    }
    puts [format "scan_hold: round %d, %d scan inputs below %.1f ps, worst %.1f ps" $round [llength $failing] \
      $margin [expr {[llength $failing] ? $worst : 0.0}]]
    if {[llength $failing] == 0} {
      break
    }
    foreach pin $failing {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set loc [$inst getLocation]
      set x [ord::dbu_to_microns [lindex $loc 0]]
      set y [ord::dbu_to_microns [lindex $loc 1]]
      incr inserted
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
        -buffer_name scan_hold_$inserted -net_name scan_hold_net_$inserted
    }
  }
  set left 0
  foreach pin $pins {
    if {[get_property $pin slack_min] < $margin} {
      incr left
    }
  }
  puts "scan_hold: $inserted delay cells ($cell) inserted, $left scan inputs still below the margin"
  return $left
}

# bmu settings once the clock tree is built

# Repair margins
# Hold is repaired to 10 ps beyond the SDC, because hold inside a block reads 4 to 6 ps worse in flat
# sign-off timing than in the block's own session. Setup repair stops after the worst 10% of the failing
# endpoints, because the placed netlist still misses 1 GHz by about 250 ps on paths that need RTL changes.
set hold_margin 10
set setup_tns_percent 10

# Delay cell for the scan inputs, and the most rounds of it (flow/scan_hold.tcl)
# At route-2's worst scan inputs BUFx2 added 16 to 32 ps a round; ten rounds allow for the worst, -111 ps, at the
# smaller step.
set scan_hold_cell BUFx2_ASAP7_75t_R
set scan_hold_rounds 10

# One line for a mode, as flow/timing.tcl writes it
proc report_mode_line {stage mode} {
  set slow [sta::find_scene ${mode}_slow]
  set fast [sta::find_scene ${mode}_fast]
  puts [format "timing: %s %s setup slow WNS %.1f ps TNS %.1f ps, hold fast WNS %.1f ps TNS %.1f ps" $stage $mode \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
}

# Leave the scan inputs to the shift session
# With test_scan_en held low the timer still checks hold at every flop's SI pin, so the func and mbist
# sessions would buffer every chain link (cts-1: 18,658 hold buffers, and still -53.4 ps). The shift session
# repairs those paths on the same tree, where they are real. Timing reports leave the checks in place.
# The chains' first flops stay timed: their SI comes from a scan-in port, whose func and mbist budget counts
# from the core clock's mean arrival, and the shift session times that port against test_clk only, so only
# these sessions can repair it (closure-3: -29.7 ps at FF in func at chain 13's first flop). Before the chains
# are stitched there are none.
proc chain_first_flops {} {
  set first {}
  foreach port [get_ports test_scan_in*] {
    set net [[sta::sta_to_db_port $port] getNet]
    # Follow the port through the buffers that the shift session put before the first flop
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend first [$inst getName]
        } elseif {[string match BUF* $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} { set next [$out getNet] }
          }
        }
      }
      set net $next
    }
  }
  # Before the chains are stitched (flow/scan_stitch.tcl) no port reaches a flop
  if {[llength $first] != 0 && [llength $first] != [llength [get_ports test_scan_in*]]} {
    error "clocked: [llength $first] first flops found for [llength [get_ports test_scan_in*]] scan-in ports"
  }
  return $first
}

proc leave_scan_inputs_to_shift {} {
  set first [dict create]
  foreach name [chain_first_flops] { dict set first $name 1 }
  set ::scan_inputs_left {}
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ SDFH*"] {
    if {![dict exists $first [[sta::sta_to_db_inst $cell] getName]]} { lappend ::scan_inputs_left $cell }
  }
  set_disable_timing -from CLK -to SI $::scan_inputs_left
  puts "clocked: scan input checks left to the shift session, except at [dict size $first] first flops"
}

# Time the scan inputs again, after a repair that left them out
proc restore_scan_inputs {} {
  unset_disable_timing -from CLK -to SI $::scan_inputs_left
  puts "clocked: scan input checks restored"
}

# bmu hand-off timing for one mode at one corner

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set task $::env(HANDOFF_TASK)
set out $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $::env(HANDOFF_ODB)

# Read the corner's cell libraries, then the macros'
# The cell libraries are in ps and the macro libraries in ns, and the first library read sets the SDC's units.
# The macros have a typical view only, so it serves every corner.
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
    SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $name $vt $corner]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the constraints and the parasitics
# The SDC comes before the SPEF, because a load set after the SPEF is timed wrongly until it is read again.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
if {$::env(HANDOFF_SPEF) eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(HANDOFF_SPEF)
}
report_parasitic_annotation

set scene [sta::cmd_scene]
proc ps {value} { return [format %.1f [sta::time_sta_ui $value]] }
set summary [format "setup WNS %s ps TNS %s ps, hold WNS %s ps TNS %s ps" \
  [ps [sta::worst_slack_scene $scene max]] [ps [sta::total_negative_slack_scene_cmd $scene max]] \
  [ps [sta::worst_slack_scene $scene min]] [ps [sta::total_negative_slack_scene_cmd $scene min]]]

# Write the timing model
# The SDC of this task has no driving cell on the clock port, which write_timing_model would add to every arc.
if {$task eq "model"} {
  write_sdc -no_timestamp $out/logs/model_${mode}_$corner.sdc
  set handle [open $out/logs/model_${mode}_$corner.sdc]
  set written [split [read $handle] "\n"]
  close $handle
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_full_name $source]
      if {[lsearch -glob $written "set_driving_cell *\\\[get_ports {$port}\\\]"] >= 0} {
        error "handoff: the clock port $port has a driving cell in the model constraints"
      }
    }
  }
  write_timing_model -library_name bmu_${mode}_$corner -cell_name bmu $out/lib/bmu_${mode}_$corner.lib
  puts "handoff: model $mode $corner written, $summary"
  exit
}

# Write the constraints as read, then report the mode
write_sdc -no_timestamp $out/sdc/bmu_${mode}_$corner.sdc
set report $out/reports/${mode}_$corner.rpt
set handle [open $report w]
puts $handle "bmu $mode at $corner on $::env(HANDOFF_ODB): $summary"
close $handle
puts "handoff: timing $mode $corner $summary"
check_setup -verbose >> $report
report_clock_skew >> $report
report_tns >> $report
report_wns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
puts "handoff: report $report"

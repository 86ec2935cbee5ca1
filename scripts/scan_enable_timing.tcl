# bmu: timing of the scan enable in shift mode on a routed, extracted database
#
# Reports setup at SS and hold at FF at every pin that test_scan_en drives through its buffer tree: the scan
# enable (SE) of each scan flop and the test enable (SE) of each clock gate. The paths are found from their
# endpoints, since a report from the port itself does not end in OpenSTA (the port reaches the clock gates'
# test enables, so it gates the clock).
#
# Usage: BMU_STAGE=6_final openroad -no_init -threads 2 -exit scripts/scan_enable_timing.tcl
# It reads build/flow/$BMU_STAGE.odb and build/flow/$BMU_STAGE.spef, and stops with an error when it finds no
# such pin or a pin whose path does not start at test_scan_en.

set stage $::env(BMU_STAGE)
set mode shift
read_db build/flow/$stage.odb
set ::clock_tree_built 1
set scenes [dict create $mode {slow fast}]
source flow/corners.tcl
source flow/clocked.tcl
read_sdc -mode $mode constraints/bmu_$mode.sdc

# The scan enables of the scan flops and the test enables of the clock gates
set flop_pins {}
set gate_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend flop_pins [get_pins -quiet "[$inst getName]/SE"]
  } elseif {[string match ICG* $master]} {
    lappend gate_pins [get_pins -quiet "[$inst getName]/SE"]
  }
}
if {[llength $flop_pins] == 0 || [llength $gate_pins] == 0} {
  error "scan_enable: found [llength $flop_pins] scan-flop SE pins and [llength $gate_pins] clock-gate SE pins"
}
puts "scan_enable: $stage [llength $flop_pins] scan-flop SE pins, [llength $gate_pins] clock-gate SE pins"

foreach scene [list ${mode}_slow ${mode}_fast] {
  read_spef -corner $scene build/flow/$stage.spef
}

proc worst {pins delay scene} {
  set paths [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    error "scan_enable: no $delay path to the pins"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  if {$start ne "test_scan_en"} {
    error "scan_enable: the worst $delay path starts at $start, not at test_scan_en"
  }
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

foreach {kind pins} [list flops $flop_pins gates $gate_pins] {
  lassign [worst $pins max ${mode}_slow] setup setup_end
  lassign [worst $pins min ${mode}_fast] hold hold_end
  # A path's slack property is in the SDC's time unit (ps).
  puts [format "scan_enable: %s %s setup slow WNS %.1f ps at %s, hold fast WNS %.1f ps at %s" $stage $kind \
    $setup $setup_end $hold $hold_end]
}
report_checks -to [concat $flop_pins $gate_pins] -path_delay min -scenes ${mode}_fast -digits 1
report_checks -to [concat $flop_pins $gate_pins] -path_delay max -scenes ${mode}_slow -digits 1

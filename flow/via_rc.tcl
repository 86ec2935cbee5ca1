# bmu via resistance for extraction
# extract_parasitics takes each cut's resistance from the database, and the kit's technology LEF gives none, so
# every via would be extracted at 0 ohm. The kit's setRC.tcl gives each via's resistance (set_layer_rc -via, in
# kilohms); this file reads those lines and sets them on the cut layers, in ohms, before extraction.

proc set_via_resistance {} {
  set stream [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  set lines [split [read $stream] \n]
  close $stream
  set tech [ord::get_db_tech]
  set count 0
  foreach line $lines {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "via_rc: the kit's setRC.tcl names $name, which is not a layer of the technology"
      }
      $layer setResistance [expr {$kohms * 1000.0}]
      puts [format "via_rc: %s %.1f ohm" $name [expr {$kohms * 1000.0}]]
      incr count
    }
  }
  if {$count != 8} {
    error "via_rc: $count via resistances read from the kit's setRC.tcl, 8 expected (V1 to V8)"
  }
}
set_via_resistance

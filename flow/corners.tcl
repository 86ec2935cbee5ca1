# bmu libraries, scenes and parasitics

set platform $::env(FLOW_HOME)/platforms/asap7
set cell_libs {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
set macros {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram_32x46}

# Silence the kit's known Liberty warnings
source $platform/liberty_suppressions.tcl

# Read each library once, cells before macros
# The cell libraries are in ps and the macro libraries in ns, and the first library read sets the SDC's units.
foreach {corner kit_corner} {slow SS fast FF} {
  set libraries($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach name $cell_libs {
      lappend libraries($corner) $platform/lib/NLDM/asap7sc7p5t_[format $name $vt $kit_corner]
    }
  }
}
set macro_libs {}
foreach macro $macros {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}
foreach library [concat $libraries(slow) $libraries(fast) $macro_libs] {
  read_liberty $library
}

# One scene for each mode and corner that the caller names in scenes
# The macros have a typical view only, so it serves both corners.
dict for {mode corners} $scenes {
  read_sdc -mode $mode constraints/bmu_$mode.sdc
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [concat $libraries($corner) $macro_libs]
  }
}

# Set wire parasitics
source $platform/setRC.tcl

# Give M8 and M9 the extraction rules' resistance
# The platform leaves both at zero, which stops power grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Keep repair away from cells the flow cannot use
# DFFHQx4 has no scan twin, ICGs are placed only by the RTL, and the kit's xp and x1p cells crowd M1 pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4_ASAP7*}

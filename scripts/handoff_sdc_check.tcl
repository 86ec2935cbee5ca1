# bmu hand-off constraints on the final netlist

set out $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram_32x46}

# Read the kit and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
    SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $name $vt TT]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $out/netlist/bmu.v
link_design bmu

# Read each constraint file into a mode of its own
# A warning between two of these lines belongs to the file named in the first.
set ::clock_tree_built 1
set files [concat [lsort [glob -nocomplain $out/sdc/*.sdc]] [lsort [glob -nocomplain $out/model_sdc/*.sdc]]]
foreach file $files {
  puts "sdc check: reading $file"
  read_sdc -mode [file rootname [file tail $file]]_[file tail [file dirname $file]] $file
}
puts "sdc check: [llength $files] files read"


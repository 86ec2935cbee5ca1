# bmu patch cells in the fastest threshold flavour

# The patch stage's cells come from synthesis and get no timing repair on the routed design, so each takes the
# SLVT twin of its master. The twins share footprint and pins, so the routes stand.
read_db build/flow/$::env(BMU_FROM).odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap the masters
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![string match patch_* [$inst getName]]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
    error "patch_vt: $name of [$inst getName] is no cell of the kit's three flavours"
  }
  if {$flavour eq "SL"} {
    incr kept
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    error "patch_vt: no SLVT twin of $name"
  }
  if {![$inst swapMaster $twin]} {
    error "patch_vt: [$inst getName] cannot take $name's SLVT twin"
  }
  incr swapped
}
puts "patch_vt: $swapped patch cells swapped to SLVT, $kept already SLVT"
write_db build/flow/$::env(BMU_TO).odb

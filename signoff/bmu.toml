include = "signoff/bmu.limits.toml"
design = "design.json"

# Netlist and layout
[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Power and drop in functional mode, from the workload run
# The supply is fed over the M9 block pins, so no sources are named.
[power]
mode = "func"
workload = "+test=workload"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/bmu_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bmu_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bmu_shift.sdc"]

# SRAM macros with their behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.v"]

# Scan
[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "The flops are replaced by scan flops after the floorplan and stitched into chains after placement, so the RTL has the scan ports with the outputs tied low."

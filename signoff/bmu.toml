include = "signoff/bmu.limits.toml"
design = "design.json"

# About 150,000 instances once the flow has placed, repaired and filled the block: each tool gets three times
# its time-out.
patience = 3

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

# Coverage exclusions
[[coverage.exclude]]
module = "bmu_csr"
text = ["if (count_events > ~32'(event_step))"]
reason = "COUNT_EVENTS saturates only after 2^32 events of unknown kind, which takes over four seconds of events at one a cycle, far beyond any run."

[[coverage.exclude]]
module = "bmu_frame_store"
text = ["default: place = {3'd0, 1'b0};"]
reason = "Cell ids come from the free list, which holds classes 0 to 2 only, so no read or write carries class 3 and the default item only completes the case."

[[coverage.exclude]]
module = "bmu_linker"
text = ["if (forward_tails_fields[2])"]
reason = "Both writes of the tails memory, release and enqueue, carry the count field, so a forwarded word always holds a count and the false arm cannot occur."

[[coverage.exclude]]
module = "bmu_linker"
text = ["rel_state <= (rel_left == 7'd0) ? RELEASE_IDLE : RELEASE_RUN;"]
reason = "The window tracker pushes a release request only with a non-zero MPDU count, so the fetch cycle never finds zero MPDUs left."

[[coverage.exclude]]
module = "bmu_window"
text = ["state_new.retry = (state_read.retry == 4'd15) ? 4'd15 : state_read.retry + 4'd1;"]
reason = "retry_limit is four bits wide, so a retry count of 15 always marks the TID exhausted and the steering then offers a drop, never another retry claim. The retry run takes the count to 15 at limit 15 and checks the drop."

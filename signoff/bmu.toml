include = "signoff/bmu.limits.toml"
design = "design.json"

# Placed, repaired and with its scan delay cells the block has about 154,000 cells before fill (route-3): each
# tool gets three times its time-out.
patience = 3

# The placement check reads this database. CI and `make function` point it at the legalized global placement,
# so that the outline goals are judged without a routed database.
[vars]
odb = "build/flow/6_final.odb"

# Netlist and layout
# The synthesized netlist is the checkout's RTL, which the patch stage brings the routed base to (flow/flow.mk).
[files]
synth = "build/flow/1_synth_final.v"
odb = "$odb"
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

# MBIST with a faulty model of each other macro type; the window's 256x32 run is in design.json, which
# holds its twelve runs
[[extra_bench]]
top = "bmu_tb"
files = [
  "tb/bmu_tb_pkg.sv",
  "tb/bmu_tb.sv",
  "tb/macros/fakeram_256x128.v",
  "tb/macros/fakeregfile_128x64.v",
  "tb/macros/fakeregfile_64x64.v",
  "tb/macros/fakeram_256x64.v",
  "tb/macros/fakeram7_256x32.v",
  "tb/macros/fakeram_32x46.v",
]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = [
  "+test=mbist +macro_fault=fakeram_256x128",
  "+test=mbist +macro_fault=fakeregfile_128x64",
  "+test=mbist +macro_fault=fakeregfile_64x64",
  "+test=mbist +macro_fault=fakeram_256x64",
  "+test=mbist +macro_fault=fakeram_32x46",
]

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

# Ports that the specification leaves constant or unread
[[allow]]
what = "constant_output"
names = ["m_axis_cpl_tdata[39]", "m_axis_cpl_tdata[40]", "m_axis_cpl_tdata[42]", "m_axis_cpl_tdata[43]", "m_axis_cpl_tdata[44]", "m_axis_cpl_tdata[45]", "m_axis_cpl_tdata[47]"]
reason = "Bits 47 to 39 are reserved, written as zero, in beat 0 of every completion (interface, Completions). A read response's data beat carries a register, and among these bits only the ID register's 41 and 46 are ever one: the counters are 32 bits and every other field ends below bit 39 (interface, Registers)."

[[allow]]
what = "unread_input"
names = [
  "s_axis_ev0_tdata[12]", "s_axis_ev0_tdata[13]", "s_axis_ev0_tdata[14]", "s_axis_ev0_tdata[15]",
  "s_axis_ev0_tdata[28]", "s_axis_ev0_tdata[29]", "s_axis_ev0_tdata[30]", "s_axis_ev0_tdata[31]",
  "s_axis_ev1_tdata[12]", "s_axis_ev1_tdata[13]", "s_axis_ev1_tdata[14]", "s_axis_ev1_tdata[15]",
  "s_axis_ev1_tdata[28]", "s_axis_ev1_tdata[29]", "s_axis_ev1_tdata[30]", "s_axis_ev1_tdata[31]",
  "s_axis_ev2_tdata[12]", "s_axis_ev2_tdata[13]", "s_axis_ev2_tdata[14]", "s_axis_ev2_tdata[15]",
  "s_axis_ev2_tdata[28]", "s_axis_ev2_tdata[29]", "s_axis_ev2_tdata[30]", "s_axis_ev2_tdata[31]",
  "s_axis_host_tkeep",
]
reason = "An event beat's bits 15 to 12 and 31 to 28 belong to no field of any event kind and are ignored (interface, Events). The host stream's tkeep is not used, because the header's length field is authoritative (interface, Ports)."

# The functional inputs in shift mode
# With test_scan_en free in the shift SDC, a capture cycle (test_scan_en low under test_clk) reaches the scan
# flops' D pins from the host and link ports, which that SDC bounds to 1.0 ns without a hold relation, so the
# check counts them as asynchronous to test_clk there.
[[crossing]]
scheme = "other"
from = ["s_axis_host_tvalid", "s_axis_host_tdata", "s_axis_host_tlast", "m_axis_cpl_tready",
  "s_axis_ev0_tvalid", "s_axis_ev1_tvalid", "s_axis_ev2_tvalid",
  "s_axis_ev0_tdata", "s_axis_ev1_tdata", "s_axis_ev2_tdata",
  "m_axis_tx0_tready", "m_axis_tx1_tready", "m_axis_tx2_tready"]
modes = ["shift"]
reason = "In shift mode the host and link ports carry no data (Integration, Port budgets): the tester holds them static through the shift and the capture cycle, so a capture takes from them a value that the pattern fixes, not one launched by another clock. Their paths are bounded to 1.0 ns in the shift SDC without a hold relation. Not verified by the check; holding them is the test program's part."

# The reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync.sync_out_n", "u_reset_sync.sync_stage1_n", "u_reset_sync.sync_stage2_n"]
modes = ["func", "mbist"]
reason = "rst_core_n is asynchronous to clk_core (Interface, Reset and initialization). It clears the three flops of the synchronizer asynchronously, and they release the core's reset three clk_core edges after it rises; test_mode, static and changed only during reset, blocks it in scan."

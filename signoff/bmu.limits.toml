# SHEEPBERRY-BMU block limits, from the specification
kind = "block"
kit = "asap7"
# Twice the planned size. The plan is corrected at RTL freeze to about 120,000 cells,
# because the specification keeps the per-TID window, sequence and queue state in flops; the first
# estimate was about 50,000.
cells = 240000

[timing]
max_delay_ns = 1.0

# Clocks
[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# Host ports, a NoC crossing away
[[timing.port]]
name = ["s_axis_host_*", "m_axis_cpl_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Link ports, beside the MACs
[[timing.port]]
name = ["m_axis_tx*", "s_axis_ev*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Test ports, from the chip test controller
[[timing.port]]
name = ["test_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan data ports in the core clock's modes, where they still reach the first and last flop of each chain
[[timing.port]]
name = ["test_scan_in*", "test_scan_out*"]
modes = ["func", "mbist"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every other port and mode: drive and load only
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Every macro active, one access per cycle
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeram_32x46 = 3.0

# Throughput at 1.0 GHz, each way
[[goal]]
figure = "bench_host_in_gbps"
min = 32.0

[[goal]]
figure = "bench_link_out_gbps"
min = 32.0

# Wake event to first TX beat
[[goal]]
figure = "bench_wake_to_tx_cycles"
max = 10

# MBIST run length
[[goal]]
figure = "bench_mbist_cycles"
max = 12000

# Outline at RTL freeze: 1.5 to 1 at 52% utilization of the frozen RTL's cells, taps and macros,
# core 327.24 x 218.16 um with a 2.16 um margin
[[goal]]
figure = "die_area_um2"
max = 74000

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.49
max = 1.51

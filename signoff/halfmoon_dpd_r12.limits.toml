# Halfmoon-DPD, the specification's limits for the block rebuilt for area and power recovery (release 1.2)

kind = "block"
kit = "asap7"

# planned size about 50,000 cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop assumes 3 mW in each SRAM
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.904
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.808
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# sample in, north, on clk
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# sample out, south, on clk
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# capture bus, west in and east out, on clk
[[timing.port]]
name = "cap_in_*"
modes = ["func"]
input_ns = [0.0, 0.452]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "cap_out_*"
modes = ["func"]
output_ns = [0.0, 0.452]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# AXI4-Lite, north, on aclk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.990]
output_ns = [0.0, 0.990]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# resets, each on its own clock
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.452]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "aresetn"
modes = ["func"]
input_ns = [0.0, 0.990]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# every port in scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# sustained rate, one sample per 6 clocks, from the workload run
[[goal]]
figure = "bench_cycles_per_sample"
max = 6.0

# fixed latency from sample in to sample out
[[goal]]
figure = "bench_latency_cycles"
max = 44

# outline fixed at RTL freeze: 216.27 x 144.18 um, 3:2 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 31170
max = 31190

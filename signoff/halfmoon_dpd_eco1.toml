# Release 1.1, the clock allowance ECO on the final database of release 1.0 (eco/eco.tcl). Every entry but the
# files, the modes' constraints and the frozen table is the same as in signoff/halfmoon_dpd.toml.
include = "signoff/halfmoon_dpd_eco1.limits.toml"
design = "design.json"

# 120,000 placed cells take several times a small block's tool time.
patience = 3

# aclk is divided from clk outside the block, so the two have a fixed phase and are timed together.
related_clocks = [["clk", "aclk"]]

# Both macros have only a typical Liberty view in the kit.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["tb/models/fakeram_256x128.v"]

[files]
synth = "build/flow/results/asap7/halfmoon_dpd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/halfmoon_dpd/eco1/6_final.odb"
gds = "build/flow/results/asap7/halfmoon_dpd/eco1/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/halfmoon_dpd_func.sdc", "eco/clock_allowance.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/halfmoon_dpd_shift.sdc", "eco/clock_allowance.sdc"]

# The ECO adds hold buffers and nothing else, into free sites, so every cell of 1.0 stays where it was.
[frozen]
start = "build/flow/results/asap7/halfmoon_dpd/base/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Targets on the frozen figures, from the 1.0 database timed with the allowance (runs/eco_clock_allowance.rst):
# 163 endpoints fail hold at FF, by up to 62 ps, and the repair aims 10 ps above the allowance on them
# (eco/hold_repair_target.sdc). At FF a hold buffer of the flow's cells adds about 10 to 15 ps, so the target
# allows four buffers for each failing endpoint on average (the first round, aiming 2 ps above, added 369 cells).
# Each buffer splits one net in two, so at most two nets for each buffer are routed again. No cell of 1.0 moves.
[[goal]]
figure = "cells_added"
max = 652

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1304

# Scan ports and clock drivers in functional mode
# The scan ports carry nothing while scan_en is low, but the timer still sees the scan flops' SI inputs and the
# chain outputs, so they take the core reset's budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.452]
output_ns = [0.0, 0.452]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "aclk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis, and the eight chains are stitched after global placement"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk flops to aclk flops, open only in shift"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0 (Halfmoon-DPD ports and registers, Ports)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "every access is to an aligned 32-bit word and protection is ignored (Halfmoon-DPD ports and registers, Register map)"

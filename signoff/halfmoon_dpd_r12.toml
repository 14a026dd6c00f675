# Release 1.2, the block rebuilt from synthesis for power and area, with the SRAM clock gates and the clock
# allowance in both modes' constraints from the start (flow variant r12). Function, pins, pin order and outline
# are those of release 1.1.
include = "signoff/halfmoon_dpd_r12.limits.toml"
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
synth = "build/flow/results/asap7/halfmoon_dpd/r12/1_2_yosys.v"
odb = "build/flow/results/asap7/halfmoon_dpd/r12/6_final.odb"
gds = "build/flow/results/asap7/halfmoon_dpd/r12/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/halfmoon_dpd_func.sdc", "eco/clock_allowance.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/halfmoon_dpd_shift.sdc", "eco/clock_allowance.sdc"]

# Pins, pin order and outline stay those of release 1.1. The start is a DEF of 1.1's final database with its die,
# rows, pins and the five SRAMs, and no other cell or wire (flow/frozen_start/write_start.tcl, committed beside it):
# sign-off writes a netlist of the start, which must hold a cell.
[frozen]
start = "flow/frozen_start/halfmoon_dpd_1.1.def"
keep = ["pins", "pin_order", "outline"]

# Targets of release 1.2, against release 1.1 at 10bf9dd (runs/release_10bf9dd.rst). They are this release's own,
# not the specification's. Clock insertion and skew at SS, the hold buffers at scan inputs, the SLVT count and
# the scan chain length are the project's own checks (make check-own), which signoff does not compute.
[[goal]]
figure = "power_mw"
max = 68.0

[[goal]]
figure = "placed_cells"
max = 117000

[[goal]]
figure = "cell_area_um2"
max = 13400

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "clock_skew_ns"
max = 0.080

[[goal]]
figure = "clock_slew_ps"
max = 60.0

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

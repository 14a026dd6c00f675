# ORFS settings for halfmoon_dpd, read from the repository root

export DESIGN_NAME = halfmoon_dpd
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard rtl/*.v))
export SDC_FILE = constraints/halfmoon_dpd_flow.sdc
export HALFMOON_SDC = $(SDC_FILE)

# The flow's SDC sources the functional one, where ORFS can't find the period for ABC.
export ABC_CLOCK_PERIOD_IN_PS = 904

# SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The register file has no layout view.
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# Multipliers are Booth-encoded. ABC's area script gives both fewer cells and less delay here than its speed
# script. The platform's full-adder cells are kept out, because they fix every adder and incrementer as a ripple
# chain that ABC can't restructure, which left paths about 1 ns over the period.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -booth
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Scan flops replace the plain ones in the netlist, and chains are stitched once cells have places.
export POST_SYNTH_TCL = flow/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export SCAN_CHAINS = 8

# Floorplan, macros, pins and power grid
include flow/floorplan.mk

# Placement and repair
# Hold is repaired with 20 ps to spare, since the block's hold reads a few ps worse in flat timing at the top.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# Clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/cts_prepare.tcl
export POST_CTS_TCL = flow/cts_repair.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl

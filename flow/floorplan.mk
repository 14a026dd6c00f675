# Floorplan, pins and power grid of halfmoon_dpd

FLOORPLAN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/floorplan

# Outline
# The outline is 3:2, sized at the RTL freeze for 54% of the core taken by
# standard cells and macros, and fixed since. The macros take
# 3 x 8.36 x 33.6 + 2 x 16.72 x 84.0 = 3,651.8 um2. With A the standard-cell
# area of the synthesized netlist with scan flops, the core area must be
# (A + 3,651.8) / 0.54. The core is the die less a 1.08 um margin on each
# side, which lies outside the rows. The die height is the smallest multiple
# of 0.54 um (two rows) that gives that core, and the die width is 1.5 times
# the height, a whole number of sites. The netlist at the freeze, synthesized
# at SLOTS = 8 with clock gates only on the table and history line registers,
# has A = 12,645.1 um2 and needs a core of at least 30,179 um2, so the die is
# 216.27 x 144.18 um and the core 214.11 x 142.02 um, at 53.6%. The
# utilization check derives the outline again from these figures; no stage
# reads them.
export OUTLINE_FREEZE_CELL_AREA := 12645.1
export OUTLINE_MACRO_AREA := 3651.8
export OUTLINE_HEIGHT := 144.18
export OUTLINE_MARGIN := 1.08
export CORE_UTILIZATION_TARGET := 54

export DIE_AREA := $(shell awk 'BEGIN { h = $(OUTLINE_HEIGHT); printf "0 0 %.3f %.3f", 1.5 * h, h }')
export CORE_AREA := $(shell awk 'BEGIN { h = $(OUTLINE_HEIGHT); m = $(OUTLINE_MARGIN); \
	printf "%.3f %.3f %.3f %.3f", m, m, 1.5 * h - m, h - m }')

# Macros, keep-outs and pins
# The macro script places the pins too, after the macros, because the AXI4-Lite
# pins end at the set store.
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Power grid
# North and south pins sit on M5 between the M5 straps, so the pin script reads
# the strap pattern too. Half the pitch must be a whole number of M5 tracks.
# The M5 straps alternate every 1.296 um because the product unit's hot spots
# reach 30 uW/um2, and at twice that pitch they dropped 2.5% of the supply.
export PDN_TCL = $(FLOORPLAN_DIR)/pdn.tcl
export PDN_M5_WIDTH = 0.120
export PDN_M5_PITCH = 2.592

# Floorplan, pins and power grid of halfmoon_dpd

FLOORPLAN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/floorplan

# Outline
# The outline is 3:2 with 54% of the core taken by standard cells and macros.
# The macros take 3 x 8.36 x 33.6 + 2 x 16.72 x 84.0 = 3,651.8 um2. With A the
# standard-cell area of the synthesized netlist with scan flops, the core area
# is (A + 3,651.8) / 0.54, its height is the square root of two thirds of
# that, and the width is 1.5 times the height. The height is then rounded up
# to a multiple of 0.54 um (two rows), so that the width is a whole number of
# sites. The planned A of 8,740 um2 gives 22,948 um2 and a height of
# 123.7 um, rounded to 124.20 um (186.30 x 124.20 um). The 1.08 um margin
# between die and core lies outside the rows.
export OUTLINE_HEIGHT := 124.20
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
export PDN_TCL = $(FLOORPLAN_DIR)/pdn.tcl
export PDN_M5_WIDTH = 0.120
export PDN_M5_PITCH = 5.184

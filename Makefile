# Halfmoon-DPD build, from RTL to GDS and the hand-off views

FLOW_HOME ?= /opt/orfs/flow
DESIGN_CONFIG = flow/config.mk
WORK = build/flow
# Release 1.2 is built in a flow variant of its own. Releases 1.0 and 1.1 are built from their release commit
# (README, Releases): the head builds no database under their variants' names.
VARIANT = r12
RESULTS = $(WORK)/results/asap7/halfmoon_dpd/$(VARIANT)
STAMPS = $(WORK)/stamps/$(VARIANT)
VIEWS = build/views
export FLOW_HOME DESIGN_CONFIG

# The platform overwrites DONT_USE_CELLS, so it is given here. Yosys would map every flop to DFFHQx4, which has
# no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ORFS runs its steps of one target in order, also when make runs targets side by side (make -j).
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK) \
	FLOW_VARIANT=$(VARIANT) NUM_CORES=8 DONT_USE_CELLS='$(DONT_USE)'
STAMP = flow/stamp

.PHONY: all synth floorplan place cts route eco final signoff ci-flow clean test FORCE
all: final views

# Each stage runs again only when its stamp changes, and a stamp changes only with the content of the stage's
# inputs: the settings that ORFS reads in that stage, the scripts that they name and the database before it.

# Synthesis
synth: $(RESULTS)/1_synth.odb

$(STAMPS)/synth: FORCE
	@$(STAMP) synth $@ 'DONT_USE_CELLS=$(DONT_USE)'

# SLVT is kept out of synthesis, which would otherwise spend more than the SLVT allowance on paths that meet
# timing. Repair after placement may still use it.
$(RESULTS)/1_synth.odb: DONT_USE += *_ASAP7_75t_SL
$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan
# The macro and grid scripts are named by settings, so the stamp reads them already. The pin and strap scripts
# are sourced from those.
floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan: $(RESULTS)/1_synth.odb FORCE
	@$(STAMP) floorplan $@ $< flow/floorplan/pins.tcl flow/floorplan/straps.tcl 'DONT_USE_CELLS=$(DONT_USE)'

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(ORFS) do-floorplan

# Placement
place: $(RESULTS)/3_place.odb

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) place $@ $< 'DONT_USE_CELLS=$(DONT_USE)'

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) do-place

# CI stops after global placement, where the scan chains are stitched.
ci-flow: $(RESULTS)/3_3_place_gp.odb

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Clock tree
cts: $(RESULTS)/4_cts.odb

$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	@$(STAMP) cts $@ $< flow/scan_restitch.tcl 'DONT_USE_CELLS=$(DONT_USE)'

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) do-cts

# Routing
# Global routing runs without the flow's timing repair. At a9bd445 that repair moved the worst slack only from
# -43 to -41 ps in 20 minutes over all 1,751 failing endpoints, and not at all over the worst tenth. Slew and
# capacitance are repaired on the global routes (flow/global_route_repair.tcl), and setup and hold on the
# routed database by the ECO.
route: $(RESULTS)/5_2_route.odb

$(STAMPS)/route: $(RESULTS)/4_cts.odb FORCE
	@$(STAMP) route $@ $< 'DONT_USE_CELLS=$(DONT_USE)' 'SKIP_INCREMENTAL_REPAIR=1' 'DETAILED_ROUTE_ARGS=$(ROUTE_ARGS)'

# The detailed router takes 14 threads. It wrote the same database, byte for byte, at 14 threads as at eight, in
# 94 minutes instead of 139, and its memory (about 35 GB) hardly depends on the thread count
# (runs/routing_threads.rst).
ROUTE_THREADS = 14

# The router's own arguments, with its violation report after every pass from the second on, where the stock
# flow writes one every fifth pass.
ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1

$(RESULTS)/5_2_route.odb: $(STAMPS)/route
	$(ORFS) do-5_1_grt SKIP_INCREMENTAL_REPAIR=1
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_2_route SKIP_INCREMENTAL_REPAIR=1 DETAILED_ROUTE_ARGS='$(ROUTE_ARGS)'

# Fill, after detailed routing
$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell

# Timing ECO on the routed and filled database, by threshold swaps alone (flow/eco.tcl), then the hold ECO
# (flow/hold_eco.tcl) with hold buffers where the extracted block still misses hold
# Timing before and after the swaps is extracted in sessions of their own, because extraction drops the router's
# patches from the database in memory. The hold ECO reads the extraction after the swaps, and its database is the
# one that the GDS is made from.
eco: $(RESULTS)/5_route.odb

$(STAMPS)/eco: $(RESULTS)/5_3_fillcell.odb FORCE
	@$(STAMP) eco $@ $< flow/eco.tcl flow/eco_timing.tcl 'DONT_USE_CELLS=$(DONT_USE)'

$(RESULTS)/5_4_swap.odb: $(STAMPS)/eco
	$(ORFS) run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_before ECO_DB=5_3_fillcell.odb \
		ECO_NAME=5_4_eco_before
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_INPUT=5_3_fillcell.odb \
		ECO_SPEF=5_4_eco_before.spef ECO_OUTPUT=5_4_swap.odb
	$(ORFS) run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_after ECO_DB=5_4_swap.odb \
		ECO_NAME=5_4_eco_after

# The hold ECO routes with as many threads as the flow's detailed routing.
HOLD_ECO_SDC = constraints/halfmoon_dpd_flow.sdc
HOLD_ECO_TARGET_SDC = eco/hold_repair_target.sdc
HOLD_ECO_ALLOWANCE_SDC = eco/clock_allowance.sdc

$(STAMPS)/hold_eco: $(RESULTS)/5_4_swap.odb FORCE
	@$(STAMP) hold_eco $@ $< $(RESULTS)/5_4_eco_after.spef flow/hold_eco.tcl $(HOLD_ECO_SDC) constraints/halfmoon_dpd_func.sdc \
		$(HOLD_ECO_TARGET_SDC) $(HOLD_ECO_ALLOWANCE_SDC) flow/global_route_layers.tcl 'DONT_USE_CELLS=$(DONT_USE)'

$(RESULTS)/5_route.odb: $(STAMPS)/hold_eco
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=flow/hold_eco.tcl RUN_LOG_NAME_STEM=5_5_hold_eco \
		ECO_START=$(abspath $(RESULTS)/5_4_swap.odb) ECO_SPEF=$(abspath $(RESULTS)/5_4_eco_after.spef) \
		ECO_SDC='$(HOLD_ECO_SDC)' ECO_HOLD_TARGET_SDC=$(HOLD_ECO_TARGET_SDC) ECO_ALLOWANCE_SDC=$(HOLD_ECO_ALLOWANCE_SDC)

# GDS
final: $(RESULTS)/6_final.gds

$(STAMPS)/final: $(RESULTS)/5_route.odb FORCE
	@$(STAMP) final $@ $< 'DONT_USE_CELLS=$(DONT_USE)'

$(RESULTS)/6_final.gds: $(STAMPS)/final
	$(ORFS) do-finish do-gds

# Paths between the two clocks with the allowance, in func and shift mode at SS and FF, on the final database
ECO_DIR = build/eco
.PHONY: crossings
crossings: $(ECO_DIR)/crossings/summary.rst

$(ECO_DIR)/crossings/summary.rst: $(RESULTS)/6_final.gds eco/crossings.sh eco/crossings.tcl \
		eco/crossings_summary.py eco/clock_allowance.sdc
	eco/crossings.sh $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(@D)

# Derivation of the allowance (Halfmoon-DPD specification, Clocking), which fails below 65 ps
$(ECO_DIR)/allowance.txt: eco/allowance.sh eco/allowance.tcl
	eco/allowance.sh $(@D)/allowance

# Floorplan picture for the README, from the final database
PYTHON_EXE ?= /opt/eda/bin/python3
COMMIT = $(shell git rev-parse --short=7 HEAD)
PICTURE_CELLS = $(WORK)/floorplan_cells.txt

.PHONY: picture
picture: runs/floorplan_$(COMMIT).png

runs/floorplan_%.png: $(RESULTS)/6_final.odb flow/picture/floorplan_cells.tcl flow/picture/floorplan_picture.py
	PICTURE_DB=$< PICTURE_CELLS=$(PICTURE_CELLS) openroad -exit -no_init -no_splash flow/picture/floorplan_cells.tcl
	$(PYTHON_EXE) flow/picture/floorplan_picture.py $(PICTURE_CELLS) $@ $*

# Hand-off views
include flow/views.mk

# Sign-off, after everything else, with the project's own checks beside it
# Every part runs even when another fails, and any failure fails the target. The final database of release 1.2 is
# signed off with its own configuration, which writes its figures to runs/signoff.csv, and the hand-off
# constraints are timed against that run last. The allowance's derivation fails below the 65 ps that every mode's
# constraints carry.
signoff: final views
	status=0; \
	$(MAKE) -k check-own || status=1; \
	checks/scan_shift.sh $(VIEW_RESULTS)/6_final.v $(RESULTS)/scan_chains.txt || status=1; \
	checks/mutant_equivalence/run.sh || status=1; \
	$(MAKE) -k check-models check-abutment check-lef || status=1; \
	$(MAKE) crossings $(ECO_DIR)/allowance.txt || status=1; \
	signoff run signoff/halfmoon_dpd_r12.toml --record || status=1; \
	$(MAKE) check-handoff-constraints || status=1; \
	exit $$status

# Own checks of the targets that sign-off doesn't judge, each figure in build/checks/NAME.txt
# Every one runs even when another fails. They read the databases and build nothing: the final database, and for
# the utilization the floorplan.
CHECKS = build/checks
OWN_CHECKS = check-clock-tree check-clock-tree-fast check-clock-leaf-layers check-slvt-share check-utilization \
	check-scan-hold-buffers check-slvt-count check-scan-chain-length check-scan-enable-timing \
	check-scan-enable-timing-fast
.PHONY: check-own $(OWN_CHECKS)
check-own:
	$(MAKE) -k $(OWN_CHECKS)

check-clock-tree:
	$(VIEW_ORFS) NUM_CORES=2 run RUN_SCRIPT=checks/clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree \
		CHECK_FIGURES=$(CHECKS)/clock_tree.txt

# The specification's targets are at the slow corner. The fast one is held to the same limits.
check-clock-tree-fast:
	$(VIEW_ORFS) NUM_CORES=2 run RUN_SCRIPT=checks/clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree_fast \
		CHECK_FIGURES=$(CHECKS)/clock_tree_fast.txt CLOCK_CHECK_CORNER=fast

# Guards the leaf clock pass of global routing, which reports nothing when the router leaves the nets as they were
check-clock-leaf-layers:
	$(VIEW_ORFS) NUM_CORES=2 run RUN_SCRIPT=checks/clock_leaf_layers.tcl RUN_LOG_NAME_STEM=check_clock_leaf_layers \
		CHECK_FIGURES=$(CHECKS)/clock_leaf_layers.txt

check-slvt-share:
	$(VIEW_ORFS) NUM_CORES=2 run RUN_SCRIPT=checks/slvt_share.tcl RUN_LOG_NAME_STEM=check_slvt_share \
		CHECK_FIGURES=$(CHECKS)/slvt_share.txt

# Release 1.2's targets that sign-off doesn't compute, on the final database
check-scan-hold-buffers:
	$(VIEW_ORFS) NUM_CORES=2 run RUN_SCRIPT=checks/scan_hold_buffers.tcl RUN_LOG_NAME_STEM=check_scan_hold_buffers \
		CHECK_FIGURES=$(CHECKS)/scan_hold_buffers.txt

check-slvt-count:
	$(VIEW_ORFS) NUM_CORES=2 run RUN_SCRIPT=checks/slvt_count.tcl RUN_LOG_NAME_STEM=check_slvt_count \
		CHECK_FIGURES=$(CHECKS)/slvt_count.txt

check-scan-chain-length:
	$(VIEW_ORFS) NUM_CORES=2 run RUN_SCRIPT=checks/scan_chain_length.tcl RUN_LOG_NAME_STEM=check_scan_chain_length \
		CHECK_FIGURES=$(CHECKS)/scan_chain_length.txt

# Shift mode's paths from scan_en, which sign-off times among all others, each endpoint shown timed
check-scan-enable-timing:
	$(VIEW_ORFS) NUM_CORES=2 run RUN_SCRIPT=checks/scan_enable_timing.tcl RUN_LOG_NAME_STEM=check_scan_enable_timing \
		CHECK_FIGURES=$(CHECKS)/scan_enable_timing.txt

check-scan-enable-timing-fast:
	$(VIEW_ORFS) NUM_CORES=2 run RUN_SCRIPT=checks/scan_enable_timing.tcl RUN_LOG_NAME_STEM=check_scan_enable_timing_fast \
		CHECK_FIGURES=$(CHECKS)/scan_enable_timing_fast.txt SCAN_ENABLE_CHECK_CORNER=ff

# The frozen start, written again from release 1.1's final database (FROZEN_START_DB), which the head doesn't
# build; the DEF is committed
.PHONY: frozen-start
frozen-start:
	openroad -exit -no_init -no_splash flow/frozen_start/write_start.tcl

# The outline against the one that the freeze's netlist gives at 54%, with the present netlist's figure reported
check-utilization:
	$(VIEW_ORFS) NUM_CORES=2 run RUN_SCRIPT=checks/utilization.tcl RUN_LOG_NAME_STEM=check_utilization \
		CHECK_FIGURES=$(CHECKS)/utilization.txt UTILIZATION_CHECK_DB=$(RESULTS)/2_floorplan.odb

# Tests, as CI runs them with make -k -j3 test, so that every part runs and any failure fails the target
# The bench, coverage and mutants run beside the flow through global placement, so the two sign-off runs
# write to folders of their own.
TESTS = test-model test-signoff test-four-state test-slots test-early test-floorplan
.PHONY: $(TESTS)
test: $(TESTS)

test-model:
	python3 -m pytest -q tests

test-signoff:
	signoff run signoff/halfmoon_dpd_r12.toml --only lock,design,bench,coverage,mutants --out build/signoff/tests

test-four-state:
	checks/four_state.sh

# The bench at SLOTS = 12 and 16. Sign-off builds it only at the design's default.
test-slots:
	checks/bench_slots.sh

# The two mutant proofs take over three minutes, so they run in the release run and not in CI.
test-mutant-equivalence:
	checks/mutant_equivalence/run.sh

test-early: ci-flow
	signoff run signoff/halfmoon_dpd_r12.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

test-floorplan: ci-flow
	$(ORFS) run RUN_SCRIPT=flow/floorplan/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		FLOORPLAN_CHECK_DB=$(RESULTS)/3_3_place_gp.odb

clean:
	rm -rf $(WORK) $(VIEWS)

FORCE:

#!/bin/bash
# The swap ECO and the hold ECO of release 1.2 on release 1.0's routed and filled database, in a scratch flow
# variant r12test of the release 1.1 build whose 5_3_fillcell.odb, 5_1_grt.odb and 5_1_grt.sdc link to base/
set -e
cd /work/main
R=build/flow/results/asap7/halfmoon_dpd/r12test
O="make --no-print-directory -j1 -f /opt/orfs/flow/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow FLOW_VARIANT=r12test"
DU='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'
date
$O NUM_CORES=4 DONT_USE_CELLS="$DU" run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_before ECO_DB=5_3_fillcell.odb ECO_NAME=5_4_eco_before
date
$O NUM_CORES=4 DONT_USE_CELLS="$DU" run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_INPUT=5_3_fillcell.odb ECO_SPEF=5_4_eco_before.spef ECO_OUTPUT=5_4_swap.odb
date
$O NUM_CORES=4 DONT_USE_CELLS="$DU" run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_after ECO_DB=5_4_swap.odb ECO_NAME=5_4_eco_after
date
$O NUM_CORES=6 DONT_USE_CELLS="$DU" run RUN_SCRIPT=flow/hold_eco.tcl RUN_LOG_NAME_STEM=5_5_hold_eco ECO_START=$(realpath $R/5_4_swap.odb) ECO_SPEF=$(realpath $R/5_4_eco_after.spef) ECO_SDC=constraints/halfmoon_dpd_flow.sdc ECO_HOLD_TARGET_SDC=eco/hold_repair_target.sdc ECO_ALLOWANCE_SDC=eco/clock_allowance.sdc
date
echo ECO TEST DONE

#!/usr/bin/env bash
# Baseline of release 1.1 for release 1.2, from the repository root: run.sh BUILD OUT
# BUILD is the build folder of the 1.1 release run (flow/ and signoff/ in it), OUT a scratch folder.
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
    echo "r12_baseline: FAIL $*"
    exit 1
}

[ $# -eq 2 ] || fail "usage: run.sh BUILD OUT"
build=$(realpath "$1")
mkdir -p "$2"
out=$(realpath "$2")
results=$build/flow/results/asap7/halfmoon_dpd
signoff=$build/signoff/halfmoon_dpd_eco1
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
here=runs/r12_baseline

for file in "$results"/base/{4_cts.odb,4_cts.sdc,5_3_fillcell.odb,5_route.odb,5_route.sdc,5_4_eco_before.spef} \
    "$results"/base/{5_4_eco_after.spef,6_final.odb} "$results"/eco1/{6_final.odb,6_final.sdc,6_final.spef} \
    "$signoff"/{report.json,power/instances.tsv,activity/activity.tcl} \
    "$libraries"/{fakeram_256x128.lib,fakeregfile_128x64.lib} signoff/halfmoon_dpd_eco1.limits.toml; do
    [ -r "$file" ] || fail "no input $file"
done

# Cells of each database
census() {
    CELLS_DB=$results/$1.odb CELLS_OUT=$out/cells_$2.tsv \
        openroad -no_splash -no_init -threads 1 -exit $here/cells.tcl >"$out/cells_$2.log" 2>&1 \
        || fail "cells.tcl on $1.odb, see $out/cells_$2.log"
}
census eco1/6_final final
census base/6_final base_final
census base/4_cts tree
census base/5_3_fillcell before_swap
census base/5_route after_swap

# Power, cells and area by class
python3 $here/classes.py --instances "$signoff/power/instances.tsv" --activity "$signoff/activity/activity.tcl" \
    --report "$signoff/report.json" --limits signoff/halfmoon_dpd_eco1.limits.toml \
    --cells "$out/cells_final.tsv" --before "$out/cells_base_final.tsv" --tree "$out/cells_tree.tsv" \
    --liberty "$libraries/fakeram_256x128.lib" "$libraries/fakeregfile_128x64.lib" >"$out/classes.txt" \
    || fail "classes.py, see $out/classes.txt"

# Scan links, one OpenROAD session at a time
links() {
    local variant=$1 name=$2
    shift 2
    env LINKS_OUT="$out/links_$name.tsv" "$@" make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" \
        DESIGN_CONFIG=flow/config.mk WORK_HOME="$out/flow" FLOW_VARIANT=$variant NUM_CORES=4 \
        RESULTS_DIR="$results/$variant" run RUN_SCRIPT=$here/links.tcl RUN_LOG_NAME_STEM=r12_links_$name \
        >"$out/links_$name.log" 2>&1 || fail "links.tcl on $variant $name, see $out/links_$name.log"
}
links base tree LINKS_DB=4_cts.odb LINKS_SDC=4_cts.sdc LINKS_REMOVE=1
links eco1 final LINKS_DB=6_final.odb LINKS_SDC=6_final.sdc LINKS_SPEF=6_final.spef
links base before_swap LINKS_DB=5_3_fillcell.odb LINKS_SDC=5_route.sdc LINKS_SPEF=5_4_eco_before.spef
links base after_swap LINKS_DB=5_route.odb LINKS_SDC=5_route.sdc LINKS_SPEF=5_4_eco_after.spef

python3 $here/links.py "$out"/links_{tree,final,before_swap,after_swap}.tsv \
    --masters "$out/cells_before_swap.tsv" "$out/cells_after_swap.tsv" >"$out/links.txt" \
    || fail "links.py, see $out/links.txt"
echo "r12_baseline: PASS, figures in $out/classes.txt and $out/links.txt"

#!/usr/bin/env bash
# Release 1.2 against 1.1 by class, from any folder:
#   compare.sh BEFORE_RESULTS BEFORE_SIGNOFF AFTER_RESULTS AFTER_SIGNOFF OUT
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
    echo "r12_compare: FAIL $*"
    exit 1
}

[ $# -eq 5 ] || fail "usage: compare.sh BEFORE_RESULTS BEFORE_SIGNOFF AFTER_RESULTS AFTER_SIGNOFF OUT"
mkdir -p "$5"
out=$(realpath "$5")
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
here=runs/r12_compare
before_label=${BEFORE_LABEL:-1.1}
after_label=${AFTER_LABEL:-1.2}

# An ECO's variant holds only the stages after routing, and its tree stage is that of base/ beside it.
tree_database() {
    if [ -r "$1/4_cts.odb" ]; then
        echo "$1/4_cts.odb"
    elif [ ! -e "$1/5_1_grt.odb" ] && [ -r "$1/../base/4_cts.odb" ]; then
        realpath "$1/../base/4_cts.odb"
    else
        echo "$1/4_cts.odb"
    fi
}

# Every input of both sides before the first session
for folder in "$1" "$3"; do
    [ -d "$folder" ] || fail "no results folder $folder"
    for file in "$folder/6_final.odb" "$(tree_database "$folder")"; do
        [ -r "$file" ] || fail "no input $file"
    done
done
for folder in "$2" "$4"; do
    for file in "$folder"/{report.json,power/instances.tsv,activity/activity.tcl}; do
        [ -r "$file" ] || fail "no input $file"
    done
done
for file in "$libraries"/{fakeram_256x128,fakeregfile_128x64}.lib; do
    [ -r "$file" ] || fail "no input $file"
done

arguments=()
for side in before after; do
    if [ $side = before ]; then results=$1 signoff=$2; else results=$3 signoff=$4; fi
    results=$(realpath "$results")
    signoff=$(realpath "$signoff")
    tree=$(tree_database "$results")
    echo "r12_compare: $side: $results/6_final.odb, tree stage $tree, sign-off $signoff"

    # One OpenROAD session at a time
    CELLS_DB=$results/6_final.odb CELLS_OUT=$out/cells_$side.tsv CHAINS_OUT=$out/chains_$side.tsv \
        openroad -no_splash -no_init -threads 1 -exit $here/census.tcl >"$out/cells_$side.log" 2>&1 \
        || fail "census.tcl on $results/6_final.odb, see $out/cells_$side.log"
    grep -q "^chains: " "$out/cells_$side.log" || fail "census.tcl did not finish, see $out/cells_$side.log"
    CELLS_DB=$tree CELLS_OUT=$out/tree_$side.tsv \
        openroad -no_splash -no_init -threads 1 -exit runs/r12_baseline/cells.tcl >"$out/tree_$side.log" 2>&1 \
        || fail "cells.tcl on $tree, see $out/tree_$side.log"
    grep -q "^cells: " "$out/tree_$side.log" || fail "cells.tcl did not finish, see $out/tree_$side.log"

    label=$([ $side = before ] && echo "$before_label" || echo "$after_label")
    arguments+=(--$side-cells "$out/cells_$side.tsv" --$side-tree "$out/tree_$side.tsv"
        --$side-chains "$out/chains_$side.tsv" --$side-signoff "$signoff" --$side-label "$label"
        --$side-database "$results/6_final.odb")
done

python3 $here/compare.py "${arguments[@]}" --liberty "$libraries"/{fakeram_256x128,fakeregfile_128x64}.lib \
    --limits-dir signoff --out "$out/compare.rst" || fail "compare.py"
echo "r12_compare: PASS, table in $out/compare.rst"

#!/usr/bin/env bash
# Scan shift through every chain of the flow's netlist, from the repository root or anywhere in it
set -uo pipefail
cd "$(dirname "$0")/.."

# The netlist and the flow's chain report beside it may be given in place of the final ones
results=build/flow/results/asap7/halfmoon_dpd/r12
netlist=${1:-$results/6_final.v}
report=${2:-$(dirname "$netlist")/scan_chains.txt}
simulator=${SCAN_SHIFT_SIMULATOR:-verilator}
work=build/scan_shift
flow_home=${FLOW_HOME:-/opt/orfs/flow}
libraries=$flow_home/platforms/asap7/lib/NLDM

fail() {
    echo "scan-shift: FAIL $*"
    exit 1
}

for tool in python3 yosys "$simulator"; do
    [ "$tool" = icarus ] && tool=iverilog
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "no netlist at $netlist"
[ -f "$report" ] || fail "no chain report at $report"
echo "scan-shift: $netlist, chains from $report"
rm -rf "$work"
mkdir -p "$work"

# Chains
python3 checks/scan_shift_trace.py "$netlist" "$report" --plusargs "$work/plusargs.txt" || exit 1

# Cell models from the kit's Liberty, for each threshold flavour in the netlist
flavours=$(grep -oE '_ASAP7_75t_(L|R|SL)\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//')
[ -n "$flavours" ] || fail "no ASAP7 cells in $netlist"
reads=""
for flavour in $flavours; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        for file in "$libraries"/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_*.lib*; do
            [ -f "$file" ] || fail "no Liberty for $group ${flavour}VT in $libraries"
            reads="$reads read_liberty -ignore_miss_func $file;"
        done
    done
done
yosys -q -p "$reads write_verilog -noattr $work/cells.v" >"$work/cells.log" 2>&1 || fail "yosys could not read the Liberty, see $work/cells.log"

# Clock gates get our own model, since Liberty gives their function as a state table. Cells without
# connections (taps, fillers) get empty modules.
defined=$(cat "$work/cells.v" tb/models/*.v | sed -n 's/^\s*module\s\+\([A-Za-z0-9_]*\).*/\1/p' | sort -u)
used=$(sed -n 's/^\s*\([A-Za-z][A-Za-z0-9_]*\)\s\+\(\\[^ ]*\|[A-Za-z_][A-Za-z0-9_$]*\)\s*(.*/\1/p' "$netlist" \
    | grep -vxE 'module|input|output|inout|wire|assign' | sort -u)
: >"$work/extra_cells.v"
for cell in $(comm -13 <(echo "$defined") <(echo "$used")); do
    case $cell in
        ICG*_ASAP7_75t_*)
            printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n    ICGx1_ASAP7_75t_L model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n' \
                "$cell" >>"$work/extra_cells.v"
            ;;
        TAPCELL*|FILLER*|DECAP*)
            printf 'module %s;\nendmodule\n' "$cell" >>"$work/extra_cells.v"
            ;;
        *)
            fail "no model for cell $cell"
            ;;
    esac
done

# Build and run
sources=(tb/scan_shift_tb.v "$netlist" "$work/cells.v" "$work/extra_cells.v" tb/models/*.v)
if [ "$simulator" = verilator ]; then
    verilator --binary --timing --timescale 1ns/1ps -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift \
        "${sources[@]}" >"$work/build.log" 2>&1 || fail "verilator stopped, see $work/build.log"
    run=("$work/obj/scan_shift" +verilator+rand+reset+2)
else
    iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" "${sources[@]}" >"$work/build.log" 2>&1 \
        || fail "iverilog stopped, see $work/build.log"
    run=(vvp -n "$work/scan_shift.vvp")
fi
timeout 1800 "${run[@]}" $(cat "$work/plusargs.txt") >"$work/run.log" 2>&1
status=$?
grep -v '^ICG UNKNOWN ENABLE' "$work/run.log" | grep -v '^- ' | grep -v '\$finish called'
[ $status -eq 0 ] || fail "the simulation stopped with status $status"
[ "$(grep '^SCAN SHIFT' "$work/run.log" | tail -1)" = "SCAN SHIFT PASS" ] || fail "see $work/run.log"
echo "scan-shift: PASS"

#!/usr/bin/env bash
# Four-state RTL run in Icarus, from the repository root or anywhere in it
set -uo pipefail
cd "$(dirname "$0")/.."

# RTL files may be given in place of rtl/*.v
if [ $# -gt 0 ]; then
    sources=("$@")
else
    sources=(rtl/*.v)
fi
work=build/four_state
mkdir -p "$work"

fail() {
    echo "four-state: FAIL $*"
    exit 1
}

for tool in iverilog vvp; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

# Build
# Icarus has no $past, so the RTL's assertions are left to the Verilator bench.
iverilog -g2012 -gno-assertions -o "$work/four_state.vvp" -s four_state_tb tb/four_state_tb.v "${sources[@]}" tb/models/*.v \
    >"$work/compile.log" 2>&1
status=$?
cat "$work/compile.log"
[ $status -eq 0 ] || fail "iverilog stopped with status $status"

# Run
timeout 600 vvp -n "$work/four_state.vvp" >"$work/run.log" 2>&1
status=$?
grep -v '^ICG UNKNOWN ENABLE' "$work/run.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status"

# A clock gate that latches an unknown enable after the check has begun leaves its flops loading as if enabled.
check_start=$(sed -n 's/^four-state: checking from \([0-9]*\) ps.*/\1/p' "$work/run.log")
[ -n "$check_start" ] || fail "the run never reached its check"
late_gates=$(awk -v start="$check_start" '$1 == "ICG" && $4 >= start' "$work/run.log")
if [ -n "$late_gates" ]; then
    echo "$late_gates" | head -20
    fail "$(echo "$late_gates" | wc -l) clock-gate edges with an unknown enable after $check_start ps"
fi
echo "four-state: no clock gate latched an unknown enable after $check_start ps"

[ "$(grep '^FOUR-STATE' "$work/run.log" | tail -1)" = "FOUR-STATE PASS" ] || fail "see $work/run.log"
echo "four-state: PASS"

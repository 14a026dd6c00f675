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
work=${FOUR_STATE_WORK:-build/four_state}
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

# Runs
# The first releases both resets together after a long reset. The power-up runs hold each reset
# for two edges of its own clock and release them in either order.
for order in "" core_first axi_first; do
    log=$work/run${order:+_$order}.log
    timeout 600 vvp -n "$work/four_state.vvp" ${order:++power_up=$order} >"$log" 2>&1
    status=$?
    echo "four-state: run ${order:-with a long reset of both sides}"
    grep -v '^ICG UNKNOWN ENABLE' "$log"
    [ $status -eq 0 ] || fail "vvp stopped with status $status"

    # A clock gate that latches an unknown enable after the check has begun leaves its flops loading as if enabled.
    check_start=$(sed -n 's/^four-state: checking from \([0-9]*\) ps.*/\1/p' "$log")
    [ -n "$check_start" ] || fail "the run never reached its check"
    late_gates=$(awk -v start="$check_start" '$1 == "ICG" && $4 >= start' "$log")
    if [ -n "$late_gates" ]; then
        echo "$late_gates" | head -20
        fail "$(echo "$late_gates" | wc -l) clock-gate edges with an unknown enable after $check_start ps"
    fi
    echo "four-state: no clock gate latched an unknown enable after $check_start ps"

    [ "$(grep '^FOUR-STATE' "$log" | tail -1)" = "FOUR-STATE PASS" ] || fail "see $log"
done
echo "four-state: PASS"

#!/usr/bin/env bash
# The testbench at SLOTS = 12 and 16 in Verilator, from the repository root or anywhere in it
set -uo pipefail
cd "$(dirname "$0")/.."

# RTL files may be given in place of rtl/*.v
if [ $# -gt 0 ]; then
    sources=("$@")
else
    sources=(rtl/*.v)
fi
work=${BENCH_SLOTS_WORK:-build/bench_slots}
values=${BENCH_SLOTS:-12 16}

# The model test replays the vectors of tests/cases, which are made for SLOTS = 8. The lines test
# grows with the square of SLOTS (460 tables at 16) past the bench's records and watchdog. Both are
# left out.
tests=(
    "+test=workload"
    "+test=tables"
    "+test=restarts"
    "+test=activate"
    "+test=core_reset"
    "+test=axi_reset"
    "+test=bubbles +seed=1"
    "+test=bubbles +seed=2"
    "+test=reset_phase"
    "+test=reset_held_stream"
)

command -v verilator >/dev/null || { echo "bench-slots: FAIL verilator not found"; exit 1; }

failures=0
for slots in $values; do
    build=$work/slots_$slots
    rm -rf "$build"
    mkdir -p "$build"

    # Build
    # The define sets both the bench's SLOTS and the design's, so INFO must read it back. The runs
    # are short, so the C++ is compiled without optimization, which takes 40% off the build.
    verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -DHALFMOON_DPD_SLOTS="$slots" --top-module halfmoon_dpd_tb --Mdir "$build/obj" -o bench \
        -j 4 --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        tb/models/*.v "${sources[@]}" tb/halfmoon_dpd_tb.sv >"$build/build.log" 2>&1
    status=$?
    if [ $status -ne 0 ]; then
        tail -20 "$build/build.log"
        echo "bench-slots: FAIL SLOTS = $slots: verilator stopped with status $status, see $build/build.log"
        failures=$((failures + 1))
        continue
    fi

    # Runs
    for plusargs in "${tests[@]}"; do
        name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
        log=$build/$name.log
        # shellcheck disable=SC2086
        timeout 300 "$build/obj/bench" $plusargs +period_ns=0.904 >"$log" 2>&1
        status=$?
        verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
        if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '%Error' "$log"; then
            echo "bench-slots: SLOTS = $slots $name: BENCH PASS"
        else
            grep -E '^ERROR|%Error|Assertion' "$log" | head -5
            echo "bench-slots: FAIL SLOTS = $slots $name: status $status, ${verdict:-no verdict}, see $log"
            failures=$((failures + 1))
        fi
    done
done

[ $failures -eq 0 ] || { echo "bench-slots: FAIL $failures"; exit 1; }
echo "bench-slots: PASS"

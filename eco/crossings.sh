#!/bin/sh
# Paths between clk and aclk of one netlist and its SPEF, with the clock allowance, in func and shift mode at SS
# and FF, one OpenSTA session each, and their summary
#   eco/crossings.sh NETLIST SPEF OUT_DIR
set -u
netlist=$1
spef=$2
out=$3
mkdir -p "$out"
status=0
pids=""
for mode in func shift; do
    for corner in ss ff; do
        case $corner in
            ss) libraries=WC_NLDM_LIB_FILES ;;
            ff) libraries=BC_NLDM_LIB_FILES ;;
        esac
        lists=$(make --no-print-directory -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$DESIGN_CONFIG" \
            print-$libraries print-ADDITIONAL_LIBS) || exit 2
        libs=$(printf '%s\n' "$lists" | sed 's/^[A-Z_]*: //' | tr '\n' ' ')
        log=$out/${mode}_$corner.log
        CROSSING_MODE=$mode CROSSING_CORNER=$corner CROSSING_LIBS=$libs CROSSING_NETLIST=$netlist \
            CROSSING_SPEF=$spef CROSSING_SDC="constraints/halfmoon_dpd_$mode.sdc eco/clock_allowance.sdc" \
            CROSSING_OUT=$out/${mode}_$corner.txt \
            sta -no_init -no_splash -threads 4 -exit eco/crossings.tcl > "$log" 2>&1 &
        pids="$pids $!"
    done
done
for pid in $pids; do
    wait "$pid" || status=1
done
for mode in func shift; do
    for corner in ss ff; do
        if ! grep -q "^crossings $mode $corner: wrote" "$out/${mode}_$corner.log"; then
            tail -5 "$out/${mode}_$corner.log"
            echo "crossings $mode $corner: FAIL, the session did not finish (see $out/${mode}_$corner.log)"
            status=1
        fi
    done
done
[ $status -eq 0 ] || exit $status
python3 eco/crossings_summary.py "$out"

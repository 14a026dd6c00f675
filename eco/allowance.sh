#!/bin/sh
# Derives the clk to aclk phase allowance from the model of eco/allowance.tcl at SS, TT and FF, and checks that
# eco/clock_allowance.sdc holds at least that much in each direction.
#   eco/allowance.sh OUT_PREFIX   (writes OUT_PREFIX_CORNER.txt and OUT_PREFIX.txt)
set -u
prefix=$1
mkdir -p "$(dirname "$prefix")"
for corner in ss tt ff; do
    ALLOWANCE_CORNER=$corner ALLOWANCE_OUT=${prefix}_$corner.txt \
        sta -no_init -no_splash -exit eco/allowance.tcl > "${prefix}_$corner.log" 2>&1
    grep -q "^allowance $corner: wrote" "${prefix}_$corner.log" || {
        tail -5 "${prefix}_$corner.log"; echo "allowance $corner: FAIL, the session did not finish"; exit 1; }
done
python3 - "$prefix" eco/clock_allowance.sdc <<'PYTHON'
import math
import re
import sys

prefix, sdc = sys.argv[1], sys.argv[2]
arrivals = {}
for corner in ("ss", "tt", "ff"):
    for line in open(f"{prefix}_{corner}.txt"):
        name, _, early, late = line.split()
        arrivals[corner, name] = (float(early), float(late))
lines = []
# The chip balances the branches at TT: the clk branch whose nominal arrival (midway between early and late)
# is nearest aclk's.
nominal = lambda corner, name: sum(arrivals[corner, name]) / 2
branches = sorted({name for _, name in arrivals if name.startswith("clk_")}, key=lambda n: int(n[4:]))
balance = min(branches, key=lambda n: abs(nominal("tt", n) - nominal("tt", "aclk")))
lines.append(f"balance at TT: {balance[4:]} BUFx2 in the clk branch, nominal aclk {nominal('tt', 'aclk'):.2f} ps, "
             f"clk {nominal('tt', balance):.2f} ps")
worst = 0.0
for corner in ("ss", "tt", "ff"):
    aclk_early, aclk_late = arrivals[corner, "aclk"]
    clk_early, clk_late = arrivals[corner, balance]
    divider = nominal(corner, "divider")
    after = aclk_late - clk_early
    before = clk_late - aclk_early
    lines.append(f"{corner.upper()}: divider clock-to-output {divider:.2f} ps, aclk up to {after:.2f} ps after clk, "
                 f"up to {before:.2f} ps before")
    if corner != "tt":
        worst = max(worst, after, before)
allowance = max(25, 5 * math.ceil(worst / 5))
lines.append(f"allowance: {allowance} ps in each direction (largest at SS and FF {worst:.2f} ps, rounded up to 5 ps, "
             "at least 25)")
text = open(sdc).read()
status = 0
for direction in (("clk", "aclk"), ("aclk", "clk")):
    for check, base in (("setup", 27), ("hold", 10)):
        pattern = (rf"set_clock_uncertainty -{check} ([0-9.]+) -from \[get_clocks {direction[0]}\] "
                   rf"-to \[get_clocks {direction[1]}\]")
        found = re.findall(pattern, text)
        if len(found) != 1:
            lines.append(f"FAIL: {sdc} has no single {check} uncertainty from {direction[0]} to {direction[1]}")
            status = 1
        elif float(found[0]) - base < allowance:
            lines.append(f"FAIL: {sdc} gives {direction[0]} to {direction[1]} {float(found[0]) - base:g} ps over "
                         f"the {base} ps {check} uncertainty, less than {allowance}")
            status = 1
lines.append("allowance: PASS" if status == 0 else "allowance: FAIL")
open(f"{prefix}.txt", "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(status)
PYTHON

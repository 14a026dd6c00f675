"""Summary of the paths between clk and aclk that eco/crossings.sh wrote: for each mode, corner, direction, kind
and check, the endpoints, how many fail, and the worst slack, as an RST table in OUT_DIR/summary.rst.

    python3 eco/crossings_summary.py OUT_DIR
"""
import collections
import pathlib
import sys

out = pathlib.Path(sys.argv[1])
rows = collections.OrderedDict()
for mode in ("func", "shift"):
    for corner in ("ss", "ff"):
        name = out / f"{mode}_{corner}.txt"
        seen = set()
        for line in name.read_text().splitlines():
            fields = line.split()
            if not fields or fields[0] not in ("endpoint", "none"):
                continue
            if fields[0] == "none":
                seen.add((fields[3], fields[4]))
                continue
            if len(fields) != 9:
                sys.exit(f"crossings_summary: unparsed line in {name}: {line}")
            _, _, _, direction, check, kind, slack, _, _ = fields
            seen.add((direction, check))
            key = (mode, corner.upper(), direction, kind, check)
            count, failing, worst = rows.get(key, (0, 0, None))
            slack = float(slack)
            rows[key] = (count + 1, failing + (slack < 0), slack if worst is None else min(worst, slack))
        expected = {(d, c) for d in ("aclk_to_clk", "clk_to_aclk") for c in ("setup", "hold")}
        if seen != expected:
            sys.exit(f"crossings_summary: {name} lacks {sorted(expected - seen)}")

lines = [
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Mode",
    "     - Corner",
    "     - Direction",
    "     - Kind",
    "     - Check",
    "     - Endpoints",
    "     - Failing",
    "     - Worst slack (ps)",
]
for (mode, corner, direction, kind, check), (count, failing, worst) in rows.items():
    lines += [f"   * - {mode}", f"     - {corner}", f"     - {direction.replace('_to_', ' to ')}",
              f"     - {kind.replace('_', ' ')}", f"     - {check}", f"     - {count}", f"     - {failing}",
              f"     - {worst:.2f}"]
(out / "summary.rst").write_text("\n".join(lines) + "\n")
failing = sum(f for _, f, _ in rows.values())
print(f"crossings: {sum(c for c, _, _ in rows.values())} endpoint checks, {failing} failing; "
      f"table in {out / 'summary.rst'}")

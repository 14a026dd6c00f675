"""Clock-tree arcs of the hand-off Liberty models: for each model and clock pin, the min_clock_tree_path and
max_clock_tree_path delays, rising and falling, in ps, as an RST table for the integration notes.

    python3 checks/clock_tree_arcs.py VIEWS_DIR OUT.rst

Any model, clock pin or arc that is missing, and any arc that is not one scalar value, stops it with an error.
"""
import pathlib
import re
import sys

views = pathlib.Path(sys.argv[1])
out = pathlib.Path(sys.argv[2])


def balanced_end(text, start):
    """Index of the brace that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index
    sys.exit("clock_tree_arcs: unbalanced braces")


rows = []
for corner in ("ss", "tt", "ff"):
    path = views / f"halfmoon_dpd_{corner}.lib"
    text = path.read_text()
    unit = re.search(r'time_unit\s*:\s*"?1(ps|ns)"?\s*;', text)
    if not unit:
        sys.exit(f"clock_tree_arcs: no time_unit of 1ps or 1ns in {path}")
    scale = 1.0 if unit.group(1) == "ps" else 1000.0
    for clock in ("clk", "aclk"):
        pin = re.search(r'\bpin\s*\(\s*"?' + clock + r'"?\s*\)\s*\{', text)
        if not pin:
            sys.exit(f"clock_tree_arcs: no pin {clock} in {path}")
        group = text[pin.end():balanced_end(text, pin.end() - 1)]
        figures = {}
        for timing in re.finditer(r'\btiming\s*\(\s*\)\s*\{', group):
            body = group[timing.end():balanced_end(group, timing.end() - 1)]
            kind = re.search(r'timing_type\s*:\s*"?(\w+)"?\s*;', body)
            if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            for edge in ("cell_rise", "cell_fall"):
                table = re.search(edge + r'\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}', body, re.S)
                if not table:
                    sys.exit(f"clock_tree_arcs: {kind.group(1)} of {clock} in {path} has no {edge}")
                values = re.findall(r'[-+]?\d+\.?\d*(?:[eE][-+]?\d+)?',
                                    " ".join(re.findall(r'values\s*\((.*?)\)\s*;', table.group(2), re.S)))
                if len(values) != 1:
                    sys.exit(f"clock_tree_arcs: {kind.group(1)} {edge} of {clock} in {path} has {len(values)} "
                             "values, not one")
                figures[(kind.group(1)[:3], edge[5:])] = float(values[0]) * scale
        wanted = [(m, e) for e in ("rise", "fall") for m in ("min", "max")]
        missing = [f"{m} {e}" for m, e in wanted if (m, e) not in figures]
        if missing:
            sys.exit(f"clock_tree_arcs: {clock} in {path} lacks the clock-tree arcs {', '.join(missing)}")
        rows.append((corner.upper(), clock, [figures[key] for key in wanted]))

lines = [".. list-table::", "   :header-rows: 1", "   :widths: 14 14 18 18 18 18", "",
         "   * - Model", "     - Clock", "     - Min, rise (ps)", "     - Max, rise (ps)",
         "     - Min, fall (ps)", "     - Max, fall (ps)"]
for corner, clock, values in rows:
    lines += [f"   * - {corner}", f"     - ``{clock}``"] + [f"     - {value:.1f}" for value in values]
out.write_text("\n".join(lines) + "\n")
print(f"clock_tree_arcs: {len(rows)} clock pins of {views}, table in {out}")

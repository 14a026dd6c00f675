#!/usr/bin/env python3
"""Power, cells and area by class of two final databases, as an RST table with the difference."""

import argparse
import json
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "r12_baseline"))
import classes  # noqa: E402
from classes import fail  # noqa: E402

CELL_COLUMNS = ["instance", "master", "area_um2", "clock_network", "ends", "start", "leaf"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CHAIN_COLUMNS = ["instance", "master", "pin", "chain", "root"]

# Rows of the class table, in order
SRAM_CLOCK = "SRAM clock pins"
SRAM_OTHER = "SRAM, other"
SRAM_SHARE = "SRAM, power.macro_mw share"
ECO_HOLD = "hold, added after the tree stage (ECO)"
ROWS = [
    SRAM_CLOCK,
    SRAM_OTHER,
    SRAM_SHARE,
    "clock tree buffers",
    "clock gates (ICG)",
    "registers and lockup latches",
    "hold, scan input within a leaf",
    "hold, scan input across leaves",
    "hold, scan input from a port or buffer",
    "hold, data input",
    "hold, data input through logic",
    "hold, SRAM input",
    "hold, from an input port",
    ECO_HOLD,
    "repair buffers, global placement",
    "repair buffers, other",
    "other logic",
    "fill, decap and taps",
]
OUTSIDE = ["SRAM", "fill and decap", "tap"]
CLOCK_CLASSES = {"clock tree buffers", "clock gates (ICG)"}


def is_hold(name):
    return name.rsplit("/", 1)[-1].startswith("hold")


def measure(results_cells, tree_cells, chains_path, signoff, liberty, limits_dir):
    """Figures of one side: class -> [power mW, cells, area], flavours, SRAM pins and the report's totals."""
    power = classes.read_table(os.path.join(signoff, "power", "instances.tsv"), POWER_COLUMNS)
    cells = classes.read_table(results_cells, CELL_COLUMNS)
    tree = classes.read_table(tree_cells, CELL_COLUMNS)
    chains = classes.read_table(chains_path, CHAIN_COLUMNS)
    activity = classes.read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    try:
        report = json.load(open(os.path.join(signoff, "report.json")))
        figures = report["figures"]
        limits = os.path.join(limits_dir, report["name"] + ".limits.toml")
    except (OSError, ValueError, KeyError) as error:
        fail(f"{signoff}/report.json: {error}")
    for key in ("power_mw", "placed_cells", "cell_area_um2", "macro_area_um2"):
        if key not in figures:
            fail(f"{signoff}/report.json has no figure {key}")
    if not os.path.isfile(limits):
        fail(f"no limits file {limits} for the sign-off run {report['name']}")
    shares = classes.macro_mw(limits)
    energy = {}
    for path in liberty:
        macro = os.path.basename(path).removesuffix(".lib")
        if macro not in classes.PORTS:
            fail(f"{path}: not a Liberty view of {' or '.join(classes.PORTS)}")
        energy[macro] = {pin: classes.clock_pin_energy(path, pin) for pin, _ in classes.PORTS[macro]}

    # Hold buffers that the stages after the tree added (the ECOs)
    tree_hold = {row["instance"] for row in tree if is_hold(row["instance"])}
    added = {row["instance"] for row in cells if is_hold(row["instance"])} - tree_hold

    by_name = {row["instance"]: row for row in cells}
    if len(by_name) != len(cells):
        fail(f"{results_cells}: instance names repeat")
    if len(by_name) != len(power):
        fail(f"{len(power)} instances in the power table of {signoff} and {len(by_name)} in the database")

    def class_of(row):
        name = classes.classify(row, added, classes.PORTS)
        return ECO_HOLD if name == "hold, between the two clocks (ECO)" else name

    table = defaultdict(lambda: [0.0, 0, 0.0])
    outside = defaultdict(lambda: [0, 0.0])
    flavours = defaultdict(lambda: [0.0, 0, 0.0])
    kinds = {}
    sram_mw = {}
    for row in cells:
        name = class_of(row)
        kinds[row["instance"]] = name
        area = float(row["area_um2"])
        if name in OUTSIDE:
            outside[name][0] += 1
            outside[name][1] += area
        else:
            table[name][1] += 1
            table[name][2] += area
    for row in power:
        cell = by_name.get(row["instance"])
        if cell is None:
            fail(f"{row['instance']} of the power table is not in the database")
        if cell["master"] != row["cell"]:
            fail(f"{row['instance']} is {row['cell']} in the power table and {cell['master']} in the database")
        try:
            internal, leakage, total = (float(row[key]) * 1e3 for key in ("internal_w", "leakage_w", "total_w"))
        except ValueError:
            fail(f"{row['instance']}: unparsed power {row}")
        name = kinds[row["instance"]]
        if name == "SRAM":
            sram_mw[row["instance"]] = (internal, total)
            flavour = "SRAM"
        elif name in ("fill and decap", "tap"):
            table["fill, decap and taps"][0] += total
            continue
        else:
            table[name][0] += total
            flavour = classes.flavour(row["cell"])
            if flavour is None:
                fail(f"{row['instance']}: no threshold flavour in {row['cell']}")
        flavours[flavour][0] += leakage
        flavours[flavour][1] += 1
        flavours[flavour][2] += float(cell["area_um2"])

    # SRAM clock pins from each pin's own toggle rate
    pins = []
    chain_of = {(row["instance"], row["pin"]): row for row in chains}
    pins_by_macro = defaultdict(float)
    for instance in sorted(sram_mw):
        macro = by_name[instance]["master"]
        for pin, enable in classes.PORTS[macro]:
            key = instance.replace("/", ".") + "." + pin
            if key not in activity:
                fail(f"no activity on {instance}/{pin} in {signoff}")
            edges = activity[key][0]
            per_edge = energy[macro][pin]
            if per_edge["rise_power"] != per_edge["fall_power"]:
                fail(f"{macro}/{pin}: rising and falling energies differ")
            pin_mw = edges * per_edge["rise_power"] * 1e-12 * 1e3
            pins_by_macro[instance] += pin_mw
            chain = chain_of.get((instance, pin))
            if chain is None:
                fail(f"no clock chain for {instance}/{pin}")
            if chain["root"] not in ("clk", "aclk"):
                fail(f"{instance}/{pin}: the clock chain ends at {chain['root']}, not a clock port")
            stages = [item.rsplit(":", 1) for item in chain["chain"].split(" ") if item]
            for stage, master in stages:
                if kinds.get(stage) not in CLOCK_CLASSES:
                    fail(f"{instance}/{pin}: {stage} ({master}) drives it and is in class {kinds.get(stage)}")
            gate = next((stage for stage, master in stages if master.startswith("ICG")), "none")

            # The pin must toggle as its driver's output does, or the activity is not that of this netlist.
            if stages:
                output = "GCLK" if stages[0][1].startswith("ICG") else "Y"
                driven = activity.get(stages[0][0].replace("/", ".") + "." + output)
                if driven is None:
                    fail(f"no activity on {stages[0][0]}/{output}, the driver of {instance}/{pin}")
                if abs(driven[0] - edges) > 1e-3 * max(driven[0], edges, 1.0):
                    fail(f"{instance}/{pin} toggles {edges:.6g}/s and its driver {stages[0][0]} {driven[0]:.6g}/s")
            pins.append((instance, pin, stages[0][0] if stages else "none", gate, edges, pin_mw))
    for instance, (internal, total) in sram_mw.items():
        # The rest of the internal power is what the views charge on the other inputs' edges.
        if pins_by_macro[instance] > internal * 1.0001 + 1e-6:
            fail(f"{instance}: clock pins give {pins_by_macro[instance]:.4f} mW, the power table {internal:.4f} "
                 f"mW internal")
    clock_mw = sum(pins_by_macro.values())
    table[SRAM_CLOCK][0] = clock_mw
    table[SRAM_OTHER][0] = sum(total for _, total in sram_mw.values()) - clock_mw
    table[SRAM_SHARE][0] = sum(shares[by_name[instance]["master"]] for instance in sram_mw)

    # Totals against the sign-off report
    power_total = sum(item[0] for item in table.values())
    cells_total = sum(item[1] for item in table.values())
    area_total = sum(item[2] for item in table.values())
    checks = [
        ("power_mw", power_total, figures["power_mw"], abs(power_total - figures["power_mw"]) <= 0.01),
        ("placed_cells", cells_total, figures["placed_cells"], cells_total == figures["placed_cells"]),
        ("cell_area_um2", area_total, figures["cell_area_um2"], abs(area_total - figures["cell_area_um2"]) <= 0.1),
        ("macro_area_um2", outside["SRAM"][1], figures["macro_area_um2"],
         abs(outside["SRAM"][1] - figures["macro_area_um2"]) <= 0.1),
    ]
    unknown = set(table) - set(ROWS)
    if unknown:
        fail(f"classes outside the table: {sorted(unknown)}")
    return {"table": table, "outside": outside, "flavours": flavours, "pins": pins, "checks": checks,
            "added": len(added), "tree_hold": len(tree_hold), "name": report["name"]}


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                             for index, (cell, width) in enumerate(zip(header, widths))), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def triple(before, after, form, present=True):
    if not present:
        return ["", "", ""]
    return [form.format(before), form.format(after), (("+" + form) if after - before >= 0 else form).format(
        after - before)]


def main():
    parser = argparse.ArgumentParser()
    for side in ("before", "after"):
        parser.add_argument(f"--{side}-cells", required=True, help="cells.tcl on the final database")
        parser.add_argument(f"--{side}-tree", required=True, help="cells.tcl on the clock tree database")
        parser.add_argument(f"--{side}-chains", required=True, help="census.tcl's SRAM clock chains")
        parser.add_argument(f"--{side}-signoff", required=True, help="the sign-off run's folder")
        parser.add_argument(f"--{side}-label", required=True)
        parser.add_argument(f"--{side}-database", required=True, help="the final database, for the text")
    parser.add_argument("--liberty", required=True, nargs="+", help="the macros' Liberty views")
    parser.add_argument("--limits-dir", required=True, help="the folder with the sign-off limits files")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    sides = {}
    for side in ("before", "after"):
        sides[side] = measure(getattr(options, f"{side}_cells"), getattr(options, f"{side}_tree"),
                              getattr(options, f"{side}_chains"), getattr(options, f"{side}_signoff"),
                              options.liberty, options.limits_dir)
    before, after = sides["before"], sides["after"]
    old, new = options.before_label, options.after_label

    header = ["class", f"{old} mW", f"{new} mW", "diff mW", f"{old} cells", f"{new} cells", "diff cells",
              f"{old} um2", f"{new} um2", "diff um2"]
    rows = []
    for name in ROWS:
        first, second = before["table"][name], after["table"][name]
        counted = name not in (SRAM_CLOCK, SRAM_OTHER, SRAM_SHARE, "fill, decap and taps")
        rows.append([name] + triple(first[0], second[0], "{:.3f}") + triple(first[1], second[1], "{:d}", counted)
                    + triple(first[2], second[2], "{:.1f}", counted))
    totals = [[sum(item[index] for item in side["table"].values()) for index in range(3)] for side in (before, after)]
    rows.append(["total"] + triple(totals[0][0], totals[1][0], "{:.3f}") + triple(totals[0][1], totals[1][1], "{:d}")
                + triple(totals[0][2], totals[1][2], "{:.1f}"))

    outside_rows = []
    for name, label in (("SRAM", "SRAM macros"), ("fill and decap", "fill and decap"), ("tap", "taps")):
        first, second = before["outside"][name], after["outside"][name]
        outside_rows.append([label] + triple(first[0], second[0], "{:d}") + triple(first[1], second[1], "{:.1f}"))

    flavour_rows = []
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        first, second = before["flavours"][name], after["flavours"][name]
        flavour_rows.append([name] + triple(first[0], second[0], "{:.4f}") + triple(first[1], second[1], "{:d}")
                            + triple(first[2], second[2], "{:.1f}"))

    pin_rows = []
    for first, second in zip(before["pins"], after["pins"]):
        if first[:2] != second[:2]:
            fail(f"SRAM clock pins differ: {first[:2]} and {second[:2]}")
        pin_rows.append([f"{first[0]} {first[1]}", first[3], second[3], second[2]]
                        + triple(first[4] / 1e9, second[4] / 1e9, "{:.4f}") + triple(first[5], second[5], "{:.3f}"))
    if len(before["pins"]) != len(after["pins"]):
        fail(f"{len(before['pins'])} SRAM clock pins in {old} and {len(after['pins'])} in {new}")

    check_lines = []
    failed = []
    for label, side in ((old, before), (new, after)):
        for key, ours, theirs, passed in side["checks"]:
            form = "{:d}" if isinstance(ours, int) else "{:.4f}"
            line = f"{label} {key}: classes {form.format(ours)}, report.json {form.format(theirs)}, " \
                   f"{'PASS' if passed else 'FAIL'}"
            check_lines.append(line)
            if not passed:
                failed.append(line)

    text = [
        f"Power is in mW at TT on each sign-off run's workload activity ({before['name']} for {old}, "
        f"{after['name']} for {new}), cells and area (um2) are those of the final databases "
        f"({options.before_database} and {options.after_database}).",
        "",
        rst_table(header, rows),
        "",
        "The totals are the sign-off report's ``power_mw``, ``placed_cells`` and ``cell_area_um2``. The SRAM clock "
        "pins are each pin's toggle rate on the workload times the views' energy per edge. The hold buffers "
        f"added after the tree stage are those that the tree stage's database does not hold ({before['added']} "
        f"in {old}, {after['added']} in {new}).",
        "",
        rst_table(["outside placed cells", f"{old} cells", f"{new} cells", "diff cells", f"{old} um2", f"{new} um2",
                   "diff um2"], outside_rows),
        "",
        rst_table(["leakage by flavour", f"{old} mW", f"{new} mW", "diff mW", f"{old} cells", f"{new} cells",
                   "diff cells", f"{old} um2", f"{new} um2", "diff um2"], flavour_rows),
        "",
        rst_table(["SRAM clock pin", f"{old} gate", f"{new} gate", f"{new} driver", f"{old} Gedges/s",
                   f"{new} Gedges/s", "diff", f"{old} mW", f"{new} mW", "diff mW"], pin_rows),
        "",
        "::",
        "",
    ] + ["    " + line for line in check_lines] + [""]
    with open(options.out, "w") as handle:
        handle.write("\n".join(text))
    print("\n".join(check_lines))
    if failed:
        fail("the classes do not add up to the sign-off report: " + "; ".join(failed))


if __name__ == "__main__":
    main()

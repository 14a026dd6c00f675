#!/usr/bin/env python3
"""Power, cells and area of a final database by class and by unit, and the duty of each SRAM port's enable."""

import argparse
import json
import re
import sys
from collections import defaultdict

# SRAM ports: clock pin, enable pin
PORTS = {
    "fakeram_256x128": [("clk", "ce_in")],
    "fakeregfile_128x64": [("rclk", "ren_in"), ("wclk", "wen_in")],
}
FLAVOURS = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}


def fail(message):
    sys.exit(f"FAIL {message}")


def read_table(path, columns):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path}: the header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: {len(fields)} fields")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def clock_pin_energy(path, pin):
    """Internal energy (pJ) that a macro's Liberty charges on each rising and each falling edge of a clock pin."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text)
    volts = re.search(r'voltage_unit\s*:\s*"1V"', text)
    if not units or not volts:
        fail(f"{path}: capacitance unit is not 1 pF or voltage unit not 1 V, so energy is not in pJ")
    block = re.search(r"pin\(\s*%s\s*\)\s*\{(.*?)\n    \}" % pin, text, re.S)
    if not block:
        fail(f"{path}: no pin {pin}")
    energies = {}
    for edge in ("rise_power", "fall_power"):
        table = re.search(edge + r"\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]*)\"", block.group(1), re.S)
        if not table:
            fail(f"{path}: pin {pin} has no {edge}")
        values = {float(value) for value in table.group(1).split(",")}
        if len(values) != 1:
            fail(f"{path}: pin {pin} {edge} depends on slew ({sorted(values)})")
        energies[edge] = values.pop()
    return energies


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("set "):
            fail(f"{path}: unparsed line {line.strip()}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def macro_mw(path):
    shares = {}
    for line in open(path):
        match = re.match(r"\s*macro_mw\.(\S+)\s*=\s*(\S+)", line)
        if match:
            shares[match.group(1)] = float(match.group(2))
    if not shares:
        fail(f"{path}: no macro_mw")
    return shares


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith("_ASAP7_75t" + suffix):
            return name
    return None


def is_register(master):
    return master.startswith(("SDF", "DFF", "DLL", "DHL"))


def hold_class(row, eco_added):
    if row["instance"] in eco_added:
        return "hold, between the two clocks (ECO)"
    ends = row["ends"].split("+")
    if "flop_SI" in ends:
        if row["leaf"] == "same":
            return "hold, scan input within a leaf"
        if row["leaf"] == "other":
            return "hold, scan input across leaves"
        return "hold, scan input from a port or buffer"
    if "flop_D" in ends:
        return "hold, data input"
    if any(end.startswith("sram_") for end in ends):
        return "hold, SRAM input"
    if row["start"] == "port":
        return "hold, from an input port"
    return "hold, data input through logic"


def classify(row, eco_added, macros):
    name = row["instance"]
    master = row["master"]
    if master in macros:
        return "SRAM"
    if master.startswith(("FILLER", "DECAP")):
        return "fill and decap"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("ICG"):
        return "clock gates (ICG)"
    if row["clock_network"] == "1":
        return "clock tree buffers"
    if is_register(master):
        return "registers and lockup latches"
    leaf_name = name.rsplit("/", 1)[-1]
    if leaf_name.startswith("hold"):
        return hold_class(row, eco_added)
    if master.startswith("BUF") and leaf_name.startswith("place"):
        return "repair buffers, global placement"
    if master.startswith("BUF") and leaf_name.startswith(("rebuffer", "wire", "load_slew", "split")):
        return "repair buffers, other"
    return "other logic"


def unit(name):
    # Clock tree buffers take the name of the net they drive (clkbuf_0_u_history/bank[0].gated_clk) and are top level.
    first = name.split("/", 1)[0]
    return first if "/" in name and first.startswith("u_") else "(top level)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--limits", required=True, help="the limits file with power.macro_mw")
    parser.add_argument("--cells", required=True, help="cells.tcl on the final database")
    parser.add_argument("--before", required=True, help="cells.tcl on the database before the ECO")
    parser.add_argument("--tree", help="cells.tcl on the clock tree database, for its hold buffers")
    parser.add_argument("--liberty", required=True, nargs="+", help="the macros' Liberty views")
    options = parser.parse_args()

    power = read_table(options.instances, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    cells = read_table(options.cells, ["instance", "master", "area_um2", "clock_network", "ends", "start", "leaf"])
    before = read_table(options.before, ["instance", "master", "area_um2", "clock_network", "ends", "start", "leaf"])
    activity = read_activity(options.activity)
    figures = json.load(open(options.report))["figures"]
    shares = macro_mw(options.limits)
    energy = {}
    for path in options.liberty:
        macro = path.rsplit("/", 1)[-1].removesuffix(".lib")
        if macro not in PORTS:
            fail(f"{path}: not a Liberty view of {' or '.join(PORTS)}")
        energy[macro] = {pin: clock_pin_energy(path, pin) for pin, _ in PORTS[macro]}
    if set(energy) != set(PORTS):
        fail(f"Liberty views given for {sorted(energy)}, needed {sorted(PORTS)}")

    # Fill is placed again after the ECO, so only the other cells are compared.
    def logic(rows):
        return {row["instance"] for row in rows if not row["master"].startswith(("FILLER", "DECAP", "TAPCELL"))}

    eco_added = logic(cells) - logic(before)
    if logic(before) - logic(cells):
        fail(f"{len(logic(before) - logic(cells))} cells of the database before the ECO are not in the final one")
    by_name = {row["instance"]: row for row in cells}
    if len(by_name) != len(power):
        fail(f"{len(power)} instances in the power table and {len(by_name)} in the database")

    # Power by class
    classes = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    leakage = defaultdict(lambda: [0, 0.0])
    sram_rows = []
    for row in power:
        cell = by_name.get(row["instance"])
        if cell is None:
            fail(f"{row['instance']} of the power table is not in the database")
        if cell["master"] != row["cell"]:
            fail(f"{row['instance']} is {row['cell']} in the power table and {cell['master']} in the database")
        name = classify(cell, eco_added, PORTS)
        values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        if name == "SRAM":
            sram_rows.append((row, values))
            for item in (units[unit(row["instance"])],):
                item[0] += 1
                for index in range(4):
                    item[index + 1] += values[index]
            continue
        for item in (classes[name], units[unit(row["instance"])]):
            item[0] += item is classes[name] or not name.startswith(("fill", "tap"))
            for index in range(4):
                item[index + 1] += values[index]
        if not name.startswith(("fill", "tap")):
            kind = flavour(row["cell"])
            if kind is None:
                fail(f"{row['instance']}: no threshold flavour in {row['cell']}")
            leakage[kind][0] += 1
            leakage[kind][1] += values[2]

    # SRAM clock pins from the Liberty and the pins' toggle rates
    clock_rate = activity["clk"][0] / 2
    print(f"clk toggle rate {activity['clk'][0]:.6g}/s, {clock_rate / 1e6:.2f} MHz on the workload")
    print()
    print("SRAM ports")
    print(f"{'instance':36s} {'pin':5s} {'pJ/edge':>8s} {'edges/s':>10s} {'clock mW':>9s} {'enable':7s} "
          f"{'duty %':>7s} {'pulses %':>8s} {'gated mW':>9s}")
    clock_mw = gated_mw = 0.0
    sram = [0, 0.0, 0.0, 0.0, 0.0]
    for row, values in sram_rows:
        macro = row["cell"]
        pins_mw = 0.0
        for pin, enable in PORTS[macro]:
            edges, _ = activity.get(row["instance"].replace("/", ".") + "." + pin, (None, None))
            toggles, duty = activity.get(row["instance"].replace("/", ".") + "." + enable, (None, None))
            if edges is None or duty is None:
                fail(f"no activity on {row['instance']}/{pin} or /{enable}")
            per_edge = energy[macro][pin]
            if per_edge["rise_power"] != per_edge["fall_power"]:
                fail(f"{macro}/{pin}: rising and falling energies differ")
            pin_mw = edges * per_edge["rise_power"] * 1e-12 * 1e3
            pins_mw += pin_mw
            clock_mw += pin_mw
            gated_mw += pin_mw * duty
            print(f"{row['instance']:36s} {pin:5s} {per_edge['rise_power']:8.3f} {edges:10.4g} {pin_mw:9.3f} "
                  f"{enable:7s} {100 * duty:7.2f} {100 * toggles / 2 / clock_rate:8.2f} {pin_mw * duty:9.3f}")
        # The rest of the internal power is the 0.013 pJ that the Liberty charges on the other input pins' edges.
        if not 0 <= values[0] - pins_mw < 0.01 * values[0]:
            fail(f"{row['instance']}: clock pins give {pins_mw:.4f} mW, the power table {values[0]:.4f} mW internal")
        sram[0] += 1
        for index in range(4):
            sram[index + 1] += values[index]
    share_mw = sum(shares[row["cell"]] for row, _ in sram_rows)
    print(f"SRAM clock pins {clock_mw:.3f} mW, {gated_mw:.3f} mW if each were gated by its enable")
    print()

    # Class table
    total = sum(item[4] for item in classes.values()) + sram[4]
    print("power by class (mW, TT, workload activity)")
    print(f"{'class':42s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}")
    line = "{:42s} {:>7} {:9.3f} {:9.3f} {:8.3f} {:8.3f}"
    print(line.format("SRAM clock pins (Liberty, 1.345 pJ/edge)", "", clock_mw, 0, 0, clock_mw))
    print(line.format("SRAM, other", sram[0], sram[1] - clock_mw, sram[2], sram[3], sram[4] - clock_mw))
    print(line.format("SRAM, power.macro_mw share", "", 0, 0, 0, share_mw))
    for name in sorted(classes):
        item = classes[name]
        print(line.format(name, item[0], *item[1:]))
    print(line.format("total", len(power), sum(i[1] for i in classes.values()) + sram[1],
                      sum(i[2] for i in classes.values()) + sram[2], sum(i[3] for i in classes.values()) + sram[3],
                      total + share_mw))
    print(f"report.json: power_mw {figures['power_mw']:.3f}, macro_power_mw {figures['macro_power_mw']:.3f}, "
          f"clock_power_mw {figures['clock_power_mw']:.3f}, sequential_power_mw "
          f"{figures['sequential_power_mw']:.3f}, combinational_power_mw {figures['combinational_power_mw']:.3f}")
    print(f"power table {total:.3f} mW, with {share_mw:.1f} mW of power.macro_mw {total + share_mw:.3f} mW, "
          f"against power_mw {figures['power_mw']:.3f} ({total + share_mw - figures['power_mw']:+.4f})")
    if abs(total + share_mw - figures["power_mw"]) > 0.01:
        fail("the classes do not add up to the report's power")
    print()

    print("leakage by threshold flavour (standard cells)")
    for kind in ("LVT", "RVT", "SLVT"):
        print(f"{kind:5s} {leakage[kind][0]:7d} cells {leakage[kind][1]:8.4f} mW")
    print(f"SRAM  {sram[0]:7d} macros {sram[3]:7.4f} mW")
    print()

    print("power by unit (mW, SRAM Liberty power included, power.macro_mw share not; cells without fill and taps)")
    print(f"{'unit':14s} {'cells':>9s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}")
    for name, item in sorted(units.items(), key=lambda pair: -pair[1][4]):
        print(f"{name:14s} {item[0]:9d} {item[1]:9.3f} {item[2]:9.3f} {item[3]:8.3f} {item[4]:8.3f}")
    print()

    # Cells and area
    census = defaultdict(lambda: [0, 0.0])
    for row in cells:
        name = classify(row, eco_added, PORTS)
        census[name][0] += 1
        census[name][1] += float(row["area_um2"])
    print("cells and area by class (final database)")
    print(f"{'class':42s} {'cells':>7s} {'area um2':>9s}")
    for name in sorted(census):
        print(f"{name:42s} {census[name][0]:7d} {census[name][1]:9.1f}")
    placed = {name: item for name, item in census.items() if name not in ("SRAM", "fill and decap", "tap")}
    cells_placed = sum(item[0] for item in placed.values())
    area_placed = sum(item[1] for item in placed.values())
    taps = census["tap"]
    print(f"placed cells without fill, taps and SRAMs {cells_placed}, area {area_placed:.1f} um2 "
          f"(with taps {area_placed + taps[1]:.1f}); report placed_cells {figures['placed_cells']}, "
          f"cell_area_um2 {figures['cell_area_um2']:.1f}, macro_area_um2 {figures['macro_area_um2']:.1f}")
    hold = [item for name, item in census.items() if name.startswith("hold")]
    print(f"hold buffers {sum(item[0] for item in hold)}, {sum(item[1] for item in hold):.1f} um2, "
          f"ECO added {len(eco_added)}")
    if options.tree:
        tree = defaultdict(lambda: [0, 0.0])
        for row in read_table(options.tree, list(cells[0])):
            if row["instance"].rsplit("/", 1)[-1].startswith("hold"):
                name = hold_class(row, set())
                tree[name][0] += 1
                tree[name][1] += float(row["area_um2"])
        print("hold buffers at the clock tree stage")
        for name in sorted(tree):
            print(f"{name:42s} {tree[name][0]:7d} {tree[name][1]:9.1f}")
    eco_hold = sum(1 for name in eco_added if name.rsplit("/", 1)[-1].startswith("hold"))
    if eco_hold != len(eco_added):
        fail(f"{len(eco_added) - eco_hold} cells added by the ECO are not hold buffers")


if __name__ == "__main__":
    main()

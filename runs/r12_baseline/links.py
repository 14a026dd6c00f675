#!/usr/bin/env python3
"""Hold slack of the scan links without their hold buffers, by stage, and the loss of each link between stages."""

import argparse
import sys

COLUMNS = ["si", "start", "leaf", "buffers", "slack_ps", "chain_ps", "cells_ps", "removed_slack_ps"]
LEAVES = {"same": "same leaf", "other": "other leaf"}


def fail(message):
    sys.exit(f"FAIL {message}")


def read_links(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: the header is not {' '.join(COLUMNS)}")
    links = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields")
        row = dict(zip(COLUMNS, fields))
        try:
            row["slack"] = float(row["slack_ps"])
            row["chain"] = float(row["chain_ps"])
            row["cells"] = float(row["cells_ps"])
            row["buffers"] = int(row["buffers"])
            row["removed"] = None if row["removed_slack_ps"] == "-" else float(row["removed_slack_ps"])
        except ValueError:
            fail(f"{path}:{number}: unparsed number in {line}")
        if row["leaf"] not in LEAVES:
            fail(f"{path}:{number}: leaf {row['leaf']}")
        # Without buffers: the path keeps its wires and loses the buffers' own delays. The other estimate drops
        # the wires after the first buffer as well.
        row["without"] = row["slack"] - row["cells"]
        row["without_chain"] = row["slack"] - row["chain"]
        links[row["si"]] = row
    if not links:
        fail(f"{path}: no links")
    return links


def share(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


def slack_table(title, links, key):
    print(title)
    print(f"  {'leaf':10s} {'links':>6s} {'<0':>6s} {'<5':>6s} {'<10':>6s} {'median':>7s} {'worst':>7s}")
    for leaf, name in LEAVES.items():
        values = [row[key] for row in links.values() if row["leaf"] == leaf and row[key] is not None]
        if not values:
            continue
        below = [sum(1 for value in values if value < limit) for limit in (0, 5, 10)]
        print(f"  {name:10s} {len(values):6d} {below[0]:6d} {below[1]:6d} {below[2]:6d} "
              f"{share(values, 0.5):7.1f} {min(values):7.1f}")


def loss_table(title, earlier, later):
    print(title)
    print(f"  {'leaf':10s} {'links':>6s} {'worst':>7s} {'0.1%':>7s} {'1%':>7s} {'median':>7s}")
    for leaf, name in LEAVES.items():
        changes = []
        for si, row in later.items():
            if row["leaf"] != leaf:
                continue
            if si not in earlier:
                fail(f"{si} is not timed at the earlier stage")
            if earlier[si]["start"] != row["start"]:
                fail(f"{si} is linked from {earlier[si]['start']} and from {row['start']}")
            changes.append(row["without"] - earlier[si]["without"])
        print(f"  {name:10s} {len(changes):6d} {min(changes):7.1f} {share(changes, 0.001):7.1f} "
              f"{share(changes, 0.01):7.1f} {share(changes, 0.5):7.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree", help="links.tcl at the clock tree stage, with the buffers also taken out")
    parser.add_argument("final", help="links.tcl on the final block")
    parser.add_argument("before", help="links.tcl on the routed block before the threshold-swap ECO")
    parser.add_argument("after", help="links.tcl on the routed block after the threshold-swap ECO")
    parser.add_argument("--masters", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="cells.tcl tables before and after the threshold-swap ECO, to sort its loss by flop")
    options = parser.parse_args()
    tree, final, before, after = (read_links(path) for path in
                                  (options.tree, options.final, options.before, options.after))
    if any(row["removed"] is None for row in tree.values()):
        fail(f"{options.tree} has links that were not timed with their buffers taken out")
    if set(final) != set(tree):
        fail(f"{len(set(final) ^ set(tree))} links differ between the tree stage and the final block")

    # Error of the estimates, against taking the buffers out at the tree stage
    for key, name in (("without", "buffer delays subtracted"), ("without_chain", "buffers and wires subtracted")):
        errors = sorted(row[key] - row["removed"] for row in tree.values() if row["buffers"])
        print(f"{name}, less the slack with the buffers taken out, {len(errors)} buffered links at the tree stage: "
              f"min {errors[0]:.2f} 1% {share(errors, 0.01):.2f} median {share(errors, 0.5):.2f} "
              f"99% {share(errors, 0.99):.2f} max {errors[-1]:.2f} ps")
    for count in sorted({row["buffers"] for row in final.values()}):
        print(f"links with {count} hold buffers: {sum(1 for row in final.values() if row['buffers'] == count)}")
    print()
    slack_table("tree stage, buffers in", tree, "slack")
    slack_table("tree stage, buffers taken out", tree, "removed")
    slack_table("tree stage, buffer delays subtracted", tree, "without")
    slack_table("final block, buffers in", final, "slack")
    slack_table("final block, buffer delays subtracted", final, "without")

    # The estimate's error at the tree stage, carried to the final block link by link
    for si, row in final.items():
        row["corrected"] = row["without"] + tree[si]["removed"] - tree[si]["without"]
    slack_table("final block, buffer delays subtracted and corrected by the tree stage's error", final, "corrected")

    # Buffers that the final block would need on the links under 0, at the median delay of one buffer
    delays = [row["cells"] for row in final.values() if row["buffers"] == 1]
    delay = share(delays, 0.5)
    print(f"median delay of a link's only hold buffer on the final block: {delay:.1f} ps ({len(delays)} links)")
    for key in ("without", "corrected"):
        for margin in (0, 5):
            short = [margin - row[key] for row in final.values() if row[key] < margin]
            needed = sum(int(gap // delay) + 1 for gap in short)
            print(f"  {key}, to {margin} ps: {len(short)} links, about {needed} buffers")
    print()
    loss_table("loss, tree stage to final block", tree, final)
    loss_table("loss, threshold-swap ECO", before, after)
    loss_table("loss, tree stage to routed block before the ECO", tree, before)
    if options.masters:
        swap_causes(before, after, *options.masters)


def read_masters(path):
    masters = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("instance\tmaster\t"):
        fail(f"{path}: not a table of cells.tcl")
    for line in lines[1:]:
        fields = line.split("\t")
        masters[fields[0]] = fields[1]
    return masters


def swap_causes(before, after, before_cells, after_cells):
    """Loss in the threshold-swap ECO, by which flop of the link changed its flavour."""
    old = read_masters(before_cells)
    new = read_masters(after_cells)
    groups = {}
    for si, row in after.items():
        capture = si.replace("\\", "").removesuffix("/SI")
        launch = row["start"].replace("\\", "")
        for name in (capture, launch):
            if name not in old or name not in new:
                fail(f"{name} is not in both tables of masters")
        changed = [old[name] != new[name] for name in (launch, capture)]
        cause = {(True, False): "launch flop swapped", (False, True): "capture flop swapped",
                 (True, True): "both flops swapped", (False, False): "neither flop swapped"}[tuple(changed)]
        groups.setdefault(cause, []).append(row["without"] - before[si]["without"])
    print("loss in the threshold-swap ECO, by flop")
    print(f"  {'cause':22s} {'links':>6s} {'worst':>7s} {'1%':>7s} {'median':>7s} {'< -3 ps':>8s}")
    for cause, changes in sorted(groups.items()):
        print(f"  {cause:22s} {len(changes):6d} {min(changes):7.1f} {share(changes, 0.01):7.1f} "
              f"{share(changes, 0.5):7.1f} {sum(1 for change in changes if change < -3):8d}")


if __name__ == "__main__":
    main()

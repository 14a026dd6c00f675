#!/usr/bin/env python3
"""Cells that an ECO added, from two lists written by eco/new_cells.tcl (before, after).

Prints the added cells other than fillers and decaps by master and by unit, and how the added hold buffers
chain: a chain starts at a buffer whose driver is not an added buffer and follows added buffers on its output.
It stops on a line it cannot read, on a cell that the ECO removed, and on a chain that branches.
"""
import collections
import sys


def read(path):
    cells = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: not name, master, driver and loads: {line.rstrip()}")
            name, master, driver, loads = fields
            cells[name] = (master, driver, [x for x in loads.split(",") if x != "-"])
    return cells


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: new_cells.py BEFORE_LIST AFTER_LIST")
    before, after = read(sys.argv[1]), read(sys.argv[2])
    filler = ("FILLER", "DECAP")
    removed = [n for n in before if n not in after and not before[n][0].startswith(filler)]
    if removed:
        sys.exit(f"new_cells: {len(removed)} cells removed by the ECO, first {removed[0]}")
    added = {n: after[n] for n in after if n not in before and not after[n][0].startswith(filler)}
    print(f"new_cells: {len(added)} cells added, fillers and decaps apart")
    for master, count in collections.Counter(c[0] for c in added.values()).most_common():
        print(f"new_cells: master {master}: {count}")
    for unit, count in collections.Counter(n.rsplit("/", 1)[0] if "/" in n else "top"
                                           for n in added).most_common():
        print(f"new_cells: unit {unit}: {count}")
    heads = [n for n, c in added.items() if c[1] not in added]
    lengths = collections.Counter()
    for head in heads:
        length, name = 1, head
        while True:
            following = [x for x in added[name][2] if x in added]
            if len(following) > 1:
                sys.exit(f"new_cells: added buffer {name} drives {len(following)} added buffers")
            if not following:
                break
            length, name = length + 1, following[0]
        lengths[length] += 1
    if sum(k * v for k, v in lengths.items()) != len(added):
        sys.exit("new_cells: the chains do not account for every added cell")
    chains = ", ".join(f"{v} of {k}" for k, v in sorted(lengths.items()))
    print(f"new_cells: {len(heads)} chains of added buffers: {chains}")


if __name__ == "__main__":
    main()

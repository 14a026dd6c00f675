"""Trace the scan chains of a flat netlist and hold them to the flow's chain report."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
REGISTER = re.compile(r"^(DFF|SDF|D[HL]Lx)")
BUFFER = re.compile(r"^(BUFx|HB\d)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
AND2 = re.compile(r"^AND2x")


def fail(message):
    print(f"scan-shift: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    # Escaped names may hold any character, so they are set aside first.
    escaped = []

    def set_aside(match):
        escaped.append(match.group(1))
        return f" @{len(escaped) - 1}@ "

    text = re.sub(r"\\(\S+)", set_aside, text)

    def net_name(token):
        token = "".join(token.split())
        held = re.fullmatch(r"@(\d+)@(\[\d+\])?", token)
        if held:
            return escaped[int(held.group(1))] + (held.group(2) or "")
        return token

    modules = re.findall(r"^\s*module\s+(\S+)", text, flags=re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, expected one flat module")

    instances = {}
    aliases = []
    ports = {}
    for statement in text.split(";"):
        words = statement.strip()
        if not words or words.split()[0] in ("module", "endmodule", "wire", "reg", "supply0", "supply1"):
            continue
        kind = words.split()[0]
        if kind in ("input", "output", "inout"):
            declaration = re.match(r"(input|output|inout)\s*(\[\d+:\d+\])?\s*(.*)", words, flags=re.S)
            for name in declaration.group(3).split(","):
                ports[net_name(name)] = kind
            continue
        if kind == "assign":
            left, right = words[len("assign"):].split("=", 1)
            aliases.append((net_name(left), net_name(right)))
            continue
        head = re.match(r"(\S+)\s+(@\d+@|\S+)\s*\((.*)\)$", words, flags=re.S)
        if not head:
            continue
        cell, name, pins = head.group(1), net_name(head.group(2)), head.group(3)
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", pins):
            expression = pin.group(2).strip()
            if expression and not expression.startswith("{") and "'" not in expression:
                connections[pin.group(1)] = net_name(expression)
        instances[name] = (cell, connections)
    return instances, aliases, ports


class Nets:
    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)

    def find(self, name):
        while name in self.parent:
            name = self.parent[name]
        return name


def enable_nets(instances, nets, loads):
    """Nets that carry scan_en, through buffers."""
    found = set()
    frontier = [nets.find("scan_en")]
    while frontier:
        net = frontier.pop()
        if net in found:
            continue
        found.add(net)
        for name, pin in loads.get(net, ()):
            cell, connections = instances[name]
            if pin == "A" and BUFFER.match(cell) and "Y" in connections:
                frontier.append(nets.find(connections["Y"]))
    return found


def trace(index, instances, nets, loads, enables):
    """Follow scan_in[index] through buffers, inverters, scan flops, lockup latches and the gate that scan_en
    holds open at the chain output, to scan_out[index]."""
    start = nets.find(f"scan_in[{index}]")
    end = nets.find(f"scan_out[{index}]")
    flops = []
    lockups = []
    net, parity = start, 0
    while True:
        targets = []
        frontier = [(net, parity)]
        seen = set()
        while frontier:
            current, current_parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end:
                targets.append(("out", None, current_parity))
            for name, pin in loads.get(current, ()):
                cell, connections = instances[name]
                if pin == "A" and BUFFER.match(cell) and "Y" in connections:
                    frontier.append((nets.find(connections["Y"]), current_parity))
                elif pin == "A" and INVERTER.match(cell) and "Y" in connections:
                    frontier.append((nets.find(connections["Y"]), current_parity ^ 1))
                elif pin in ("A", "B") and AND2.match(cell) and "Y" in connections:
                    other = connections.get("B" if pin == "A" else "A")
                    if other is not None and nets.find(other) in enables:
                        frontier.append((nets.find(connections["Y"]), current_parity))
                elif pin == "SI" and SCAN_FLOP.match(cell):
                    targets.append(("flop", name, current_parity))
                elif pin == "D" and LATCH.match(cell):
                    targets.append(("latch", name, current_parity))
        where = flops[-1] if flops else f"scan_in[{index}]"
        if len(targets) != 1:
            found = ", ".join(f"{kind} {name or ''}".strip() for kind, name, _ in targets) or "nothing"
            fail(f"chain {index} can't be traced past {where}: it reaches {found}")
        kind, name, parity = targets[0]
        if kind == "out":
            return flops, lockups, parity
        if name in flops or name in lockups:
            fail(f"chain {index} loops back to {name}")
        cell, connections = instances[name]
        if kind == "flop":
            flops.append(name)
            output = connections.get("QN")
            parity ^= 1
        else:
            lockups.append(name)
            output = connections.get("Q")
        if output is None:
            fail(f"chain {index} stops at {name}, whose output is not connected")
        net = nets.find(output)


def read_report(path):
    """The database escapes brackets in names, the netlist does not."""
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = {"length": int(words[4]), "flops": [], "lockups": []}
            elif current is None:
                fail(f"{path} does not start with a chain line")
            elif words[0] == "lockup":
                chains[current]["lockups"].append(words[1].replace("\\", ""))
            else:
                chains[current]["flops"].append(words[0].replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()

    instances, aliases, ports = read_netlist(options.netlist)
    nets = Nets(aliases)
    loads = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            loads.setdefault(nets.find(net), []).append((name, pin))
    for index in range(options.chains):
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if port.split("[")[0] not in ports:
                fail(f"the netlist has no port {port}")

    report = read_report(options.report)
    if sorted(report) != list(range(options.chains)):
        fail(f"the chain report lists chains {sorted(report)}, expected 0 to {options.chains - 1}")

    # Every chain, traced and compared with the report
    plusargs = []
    in_chains = set()
    enables = enable_nets(instances, nets, loads)
    for index in range(options.chains):
        flops, lockups, parity = trace(index, instances, nets, loads, enables)
        expected = report[index]
        if len(flops) != expected["length"] or len(flops) != len(expected["flops"]):
            fail(f"chain {index} has {len(flops)} flops in the netlist, the report says {expected['length']}")
        for position, (found, listed) in enumerate(zip(flops, expected["flops"])):
            if found != listed:
                fail(f"chain {index} position {position} is {found} in the netlist and {listed} in the report")
        if lockups != expected["lockups"]:
            fail(f"chain {index} has lockup latches {lockups}, the report lists {expected['lockups']}")
        print(f"scan-shift: chain {index} traced, {len(flops)} flops, {len(lockups)} lockup latches, "
              f"{'inverting' if parity else 'not inverting'}")
        in_chains.update(flops)
        in_chains.update(lockups)
        plusargs += [f"+length{index}={len(flops)}", f"+invert{index}={parity}"]

    # Registers outside the chains
    outside = sorted(name for name, (cell, _) in instances.items()
                     if REGISTER.match(cell) and name not in in_chains)
    if outside:
        fail(f"{len(outside)} registers are in no chain, first {outside[:5]}")
    print(f"scan-shift: all {len(in_chains)} registers and lockup latches of the netlist are in the chains")

    with open(options.plusargs, "w") as handle:
        handle.write(" ".join(plusargs) + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Coupling of the reset and test-enable tree nets in an extracted SPEF."""
import re
import sys

TREE_NET = re.compile(r"^(rst_n|preset_n|scan_mode)_tree_net_([0-9]+)_([0-9]+)$")


def fail(text):
    print(f"FAIL  tree_coupling: {text}")
    sys.exit(1)


def read_spef(path):
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*NAME_MAP":
                section = "names"
                continue
            if fields[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = None
                continue
            if section == "names" and fields[0].startswith("*") and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1].replace("\\", "")
                continue
            if fields[0] == "*D_NET":
                section = "net"
                net = {"name": names.get(fields[1], fields[1]), "total": float(fields[2]), "ground": 0.0,
                       "coupling": {}}
                nets[net["name"]] = net
                continue
            if fields[0] == "*CAP":
                section = "cap"
                continue
            if fields[0] in ("*RES", "*CONN"):
                section = "net" if net else None
                continue
            if fields[0] == "*END":
                section = None
                net = None
                continue
            if section == "cap":
                if len(fields) == 3:
                    net["ground"] += float(fields[2])
                elif len(fields) == 4:
                    ends = [names.get(node.split(":")[0], node.split(":")[0]) for node in fields[1:3]]
                    other = ends[1] if ends[0] == net["name"] else ends[0]
                    net["coupling"][other] = net["coupling"].get(other, 0.0) + float(fields[3])
                else:
                    fail(f"cannot read the capacitance line '{line.strip()}' of {net['name']}")
    return nets


def main():
    if len(sys.argv) != 2:
        fail("usage: tree_coupling.py SPEF")
    try:
        nets = read_spef(sys.argv[1])
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    rows = []
    for name, net in nets.items():
        match = TREE_NET.match(name)
        if not match:
            continue
        coupling = sum(net["coupling"].values())
        total = net["ground"] + coupling
        if total <= 0.0:
            fail(f"{name} has no capacitance")
        neighbour, largest = max(net["coupling"].items(), key=lambda item: item[1], default=("-", 0.0))
        rows.append((match.group(1), int(match.group(2)), name, total, coupling, neighbour, largest))
    if not rows:
        fail(f"no reset or test-enable tree net in {sys.argv[1]}")
    rows.sort(key=lambda row: (row[0], -row[1], -row[4] / row[3]))
    print(f"{'net':32} {'level':>5} {'total pF':>9} {'coupled':>8} {'share':>6} {'largest':>7}  neighbour")
    for tree, level, name, total, coupling, neighbour, largest in rows:
        print(f"{name:32} {level:5d} {total:9.4f} {coupling:8.4f} {coupling / total:6.2f} "
              f"{largest / total:7.2f}  {neighbour}")
    worst = max(rows, key=lambda row: row[4] / row[3])
    print(f"tree_coupling: {len(rows)} nets, most coupled {worst[2]} at {worst[4] / worst[3]:.2f} of its capacitance")


if __name__ == "__main__":
    main()

import sys

# INPUTS
arguments = dict(argument.split("=", 1) for argument in sys.argv[1:])
nets = [line.strip() for line in open(arguments["nets"]) if line.strip()]


def sections(path):
    """The file's lines, with the start and end of each of its sections."""
    lines = open(path).read().split("\n")
    bounds = {}
    for number, line in enumerate(lines):
        words = line.split()
        if len(words) >= 2 and words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") and words[-1] == ";":
            bounds[words[0]] = [number, None]
        if len(words) == 2 and words[0] == "END" and words[1] in bounds:
            bounds[words[1]][1] = number
    for name, (start, end) in bounds.items():
        if end is None:
            sys.exit(f"metal_splice: {path} has no end of {name}")
    return lines, bounds


def net_entries(lines, bounds):
    """Each net of the NETS section by name, as its lines."""
    start, end = bounds["NETS"]
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            entries[current] = []
            order.append(current)
        if current is None:
            sys.exit(f"metal_splice: a line outside any net in NETS: {line}")
        entries[current].append(line)
    return entries, order


start_lines, start_bounds = sections(arguments["start"])
edit_lines, edit_bounds = sections(arguments["edit"])
route_lines, route_bounds = sections(arguments["route"])
start_nets, _ = net_entries(start_lines, start_bounds)
edit_nets, edit_order = net_entries(edit_lines, edit_bounds)
route_nets, _ = net_entries(route_lines, route_bounds)

# ROUTED NETS
# Each routed net must come from the router with wires, unless it has a single pin left.
for name in nets:
    if name not in edit_nets or name not in route_nets:
        sys.exit(f"metal_splice: net {name} is missing from the edited or the routed DEF")
    entry = " ".join(route_nets[name])
    if "+ ROUTED" not in entry and entry.count("(") - entry.count("( *") > 1:
        sys.exit(f"metal_splice: net {name} has pins but no wires in the routed DEF")

# HELD NETS AND THE REST
# Every other net must stand exactly as in the start database, and so must every other section.
for name in edit_order:
    if name in nets:
        continue
    if start_nets.get(name) != edit_nets[name]:
        sys.exit(f"metal_splice: net {name} differs from the start database")


def section_text(lines, bounds, name):
    start, end = bounds[name]
    return lines[start:end + 1]


for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
    if section_text(start_lines, start_bounds, name) != section_text(edit_lines, edit_bounds, name):
        sys.exit(f"metal_splice: section {name} differs from the start database")

# The router may define vias of its own, which the routed nets then use.
via_start, via_end = edit_bounds["VIAS"]
route_vias = section_text(route_lines, route_bounds, "VIAS")
if route_vias != section_text(edit_lines, edit_bounds, "VIAS"):
    print(f"metal_splice: the router's VIAS section is taken ({len(route_vias) - 2} lines)")

# WIRE
# Length of each routed net's segments, before and after, in um.
def wire_um(entry):
    total = 0
    for line in entry:
        words = line.replace("TAPER", "").split()
        if not words or words[0] not in ("NEW", "+") or "RECT" in words or "(" not in words:
            continue
        points = []
        index = 0
        while index < len(words):
            if words[index] == "(":
                points.append(words[index + 1:index + 3])
                index += 4
            else:
                index += 1
        for first, second in zip(points, points[1:]):
            x = first[0] if second[0] == "*" else second[0]
            y = first[1] if second[1] == "*" else second[1]
            total += abs(int(x) - int(first[0])) + abs(int(y) - int(first[1]))
    return total / 1000.0


report = []
added = 0.0
for name in nets:
    before = wire_um(start_nets.get(name, []))
    after = wire_um(route_nets[name])
    added += after - before
    report.append(f"wire {name} {after:.1f} um, was {before:.1f} um")
report.append(f"wire added {added:.1f} um")
if "report" in arguments:
    with open(arguments["report"], "a") as handle:
        handle.write("\n".join(report) + "\n")

# OUTPUT
net_start, net_end = edit_bounds["NETS"]
output = edit_lines[:via_start] + route_vias + edit_lines[via_end + 1:net_start + 1]
for name in edit_order:
    output += route_nets[name] if name in nets else edit_nets[name]
output += edit_lines[net_end:]
with open(arguments["out"], "w") as handle:
    handle.write("\n".join(output))
print(f"metal_splice: {len(nets)} nets routed, {len(edit_order) - len(nets)} held as in the start database, {added:.1f} um of wire added")

#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy

# KEPT-FREE BOXES
# The floorplan's macro halo, and the widest gap between two facing macros that it keeps as a channel.
HALO_UM = 2.0
CHANNEL_MAX_UM = 17.0

PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
SPARE = re.compile(r"^spare_(\d{3})_(\d{2}|tie)$")


def fail(message):
    print(f"FAIL spares: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = dict(re.findall(r"^\s*PIN\s+(\S+)\s*$.*?DIRECTION\s+(\w+)", body, re.S | re.M))
            if size:
                masters.setdefault(name, (float(size.group(1)), float(size.group(2)), pins))
    if not masters:
        fail("no macros read from the LEF files")
    return masters


def read_def(path, masters):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if not units or not components or not nets:
        fail(f"{path} has no UNITS, COMPONENTS or NETS section")
    units = float(units.group(1))

    cells = {}
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         components.group(2), re.M)
    if len(entries) != int(components.group(1)):
        fail(f"{path}: {len(entries)} placed components read, {components.group(1)} declared")
    for name, master, x, y, orient in entries:
        if master not in masters:
            fail(f"no LEF view of {master} ({unescape(name)})")
        width, height, _ = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = float(x) / units, float(y) / units
        cells[unescape(name)] = (master, (left, bottom, left + width, bottom + height))

    pins_of = {}
    members = defaultdict(list)
    uses = {}
    count = 0
    for entry in re.split(r";\s*$", nets.group(2), flags=re.M):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        count += 1
        net = unescape(match.group(1))
        header = match.group(2).split("+", 1)
        use = re.search(r"\+\s*USE\s+(\w+)", match.group(2))
        uses[net] = use.group(1) if use else "SIGNAL"
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header[0]):
            if instance == "PIN":
                continue
            instance = unescape(instance)
            members[net].append((instance, pin))
            if instance.startswith("spare_"):
                pins_of[(instance, pin)] = net
    if count != int(nets.group(1)):
        fail(f"{path}: {count} nets read, {nets.group(1)} declared")
    return cells, pins_of, members, uses


def read_netlist(path):
    instances = {}
    text = open(path).read()
    for master, name, body in re.findall(r"^\s*(\w+)\s+\\?(spare_\w+)\s*\((.*?)\);", text, re.S | re.M):
        instances[name] = (master, dict(re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", body)))
    return instances


def read_chains(path):
    names = set()
    chains = 0
    for line in open(path):
        match = re.match(r"chain\s+\d+\s+length\s+\d+\s+(.*)", line)
        if match:
            chains += 1
            names.update(match.group(1).split())
        elif line.strip():
            fail(f"{path}: unparsed line {line.strip()[:60]}")
    if not chains:
        fail(f"{path} lists no chains")
    return names


# Macro boxes with the halo, and the channels between macros that face each other across a narrow gap.
def kept_free_boxes(cells):
    macros = [box for master, box in cells.values() if master.startswith("fake")]
    if not macros:
        fail("the DEF has no macros")
    boxes = [(l - HALO_UM, b - HALO_UM, r + HALO_UM, t + HALO_UM, "halo") for l, b, r, t in macros]
    for l1, b1, r1, t1 in macros:
        for l2, b2, r2, t2 in macros:
            low, high = max(b1, b2), min(t1, t2)
            if high > low and r1 <= l2 <= r1 + CHANNEL_MAX_UM:
                boxes.append((r1, low - HALO_UM, l2, high + HALO_UM, "channel"))
            low, high = max(l1, l2), min(r1, r2)
            if high > low and t1 <= b2 <= t1 + CHANNEL_MAX_UM:
                boxes.append((low - HALO_UM, t1, high + HALO_UM, b2, "channel"))
    return boxes


def overlaps(box, other):
    return box[0] < other[2] - 1e-6 and other[0] < box[2] - 1e-6 and box[1] < other[3] - 1e-6 and other[1] < box[3] - 1e-6


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clusters", type=int, required=True)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    cells, pins_of, members, uses = read_def(args.def_file, masters)
    netlist = read_netlist(args.netlist)
    chained = read_chains(args.chains)
    boxes = kept_free_boxes(cells)
    failures = []

    # SPARES AND CLUSTERS
    spares = {name: cells[name] for name in cells if SPARE.match(name)}
    clusters = defaultdict(list)
    for name in spares:
        clusters[SPARE.match(name).group(1)].append(name)
    if len(clusters) != args.clusters:
        failures.append(f"{len(clusters)} clusters, not {args.clusters}")
    mixes = Counter()
    for cluster, names in clusters.items():
        ties = [n for n in names if n.endswith("_tie")]
        if len(ties) != 1 or not spares[ties[0]][0].startswith("TIELO"):
            failures.append(f"cluster {cluster} has no single TIELO tie cell")
        mixes[tuple(sorted(re.sub(r"_ASAP7_75t_\w+$", "", spares[n][0]) for n in names))] += 1
    if len(mixes) > 1:
        failures.append(f"clusters differ in their mix ({len(mixes)} mixes)")

    # TIES AND OPEN OUTPUTS
    for name, (master, box) in sorted(spares.items()):
        cluster = SPARE.match(name).group(1)
        tie_net = f"spare_{cluster}_low"
        directions = masters[master][2]
        for pin, direction in directions.items():
            net = pins_of.get((name, pin))
            if name.endswith("_tie"):
                if direction == "OUTPUT" and net != tie_net:
                    failures.append(f"{name}/{pin} drives {net}, not {tie_net}")
            elif direction == "INPUT" and net != tie_net:
                failures.append(f"{name}/{pin} is on {net}, not {tie_net}")
            elif direction == "OUTPUT" and net is not None:
                failures.append(f"{name}/{pin} drives {net}")
        if name not in netlist:
            failures.append(f"{name} is missing from the netlist")
            continue
        netlist_master, connections = netlist[name]
        if netlist_master != master:
            failures.append(f"{name} is {netlist_master} in the netlist and {master} in the DEF")
        for pin, direction in directions.items():
            net = unescape(connections.get(pin, ""))
            if direction == "INPUT" and net != tie_net:
                failures.append(f"{name}/{pin} is on '{net}' in the netlist, not {tie_net}")
            if direction == "OUTPUT" and not name.endswith("_tie") and net:
                failures.append(f"{name}/{pin} drives {net} in the netlist")
    for net, pins in members.items():
        if re.match(r"^spare_\d{3}_low$", net):
            strangers = [f"{i}/{p}" for i, p in pins if not i.startswith(net[:10])]
            if strangers:
                failures.append(f"{net} also reaches {strangers[0]}")
    for name in netlist:
        if name not in spares:
            failures.append(f"{name} is in the netlist but not in the DEF")

    # PLACES
    for name, (master, box) in sorted(spares.items()):
        for other in boxes:
            if overlaps(box, other):
                failures.append(f"{name} stands in a kept-free {other[4]} at ({centre(box)[0]:.1f}, {centre(box)[1]:.1f}) um")
                break

    # SCAN AND CLOCK
    flops = [name for name, (master, _) in spares.items() if masters[master][2].get("CLK") == "INPUT"]
    for name in flops:
        if name in chained:
            failures.append(f"spare flop {name} is on a scan chain")
        net = pins_of.get((name, "CLK"))
        if net is None or uses.get(net) == "CLOCK" or not net.startswith("spare_"):
            failures.append(f"spare flop {name} is clocked from {net}")

    # SHARES
    def area(master):
        return masters[master][0] * masters[master][1]

    logic = {name: entry for name, entry in cells.items()
             if not entry[0].startswith(("fake",) + PHYSICAL_ONLY)}
    if not logic or not spares:
        failures.append("no standard cells or no spares")
        logic = logic or {"none": ("none", (0, 0, 0, 0))}
    cell_area = sum(area(master) for master, _ in logic.values() if master in masters)
    spare_area = sum(area(master) for master, _ in spares.values())
    print(f"SPARES {len(clusters)} clusters, {len(spares) - len(clusters)} spares and {len(clusters)} tie cells, "
          f"{spare_area:.1f} um2: {100 * spare_area / cell_area:.2f}% of {cell_area:.0f} um2 of standard cells, "
          f"{100 * len(spares) / len(logic):.2f}% of {len(logic)} standard cells, {len(flops)} spare flops off "
          f"{len(chained)} chained cells")

    # REACH
    # The largest Manhattan distance from a logic cell's centre to the nearest spare of each type, over every
    # cell and over the cells outside the kept-free boxes.
    placed = [(centre(box), any(overlaps(box, other) for other in boxes))
              for name, (master, box) in logic.items() if name not in spares]
    points = numpy.array([point for point, _ in placed])
    outside = numpy.array([not inside for _, inside in placed])
    by_type = defaultdict(list)
    for name, (master, box) in spares.items():
        if not name.endswith("_tie"):
            by_type[master].append(centre(box))
    print(f"{int((~outside).sum())} of {len(points)} logic cells stand in kept-free boxes")
    print(f"{'type':24} {'count':>6} {'reach um':>9} {'outside':>8}")
    for master in sorted(by_type):
        sites = numpy.array(by_type[master])
        nearest = numpy.full(len(points), numpy.inf)
        for site in sites:
            nearest = numpy.minimum(nearest, numpy.abs(points - site).sum(axis=1))
        print(f"{master:24} {len(sites):6d} {nearest.max():9.1f} {nearest[outside].max():8.1f}")

    if failures:
        for failure in failures[:20]:
            print(f"  {failure}")
        fail(f"{len(failures)} faults, first: {failures[0]}")
    print(f"PASS spares: {len(spares) - len(clusters)} spares in {len(clusters)} clusters, every input on its tie net, "
          f"every output open, none in {len(boxes)} kept-free boxes, no spare flop on a chain or a clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())

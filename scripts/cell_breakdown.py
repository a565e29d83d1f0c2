#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

# STAGE TITLES
TITLES = {"synthesis": "Synthesis", "floorplan": "Floorplan", "place": "Placement", "cts": "Clock tree",
          "groute": "Global route", "route": "Detailed route", "final": "Final"}

# CLASSES
# Rules by instance name come first, since the flow's steps name what they insert. The scan-enable tree is
# found by connectivity, because repair gives its buffers the same names as every other repair buffer.
NAME_RULES = [
    ("fill", r"FILLER_", r"FILLER"),
    ("taps", r"(TAP_TAPCELL_ROW_|PHY_EDGE_ROW_)", r"TAPCELL"),
    ("clock tree", r"clkbuf_", r"(BUF|INV|CKINV)"),
    ("port buffers", r"(input\d+$|output\d+$|scan_en_port|scan_mode_port)", r"BUF"),
    ("hold buffers", r"hold", r"(BUF|HB\d)"),
    ("lockup latch", r"scan_lockup$", r"DLL"),
]
SCAN_ENABLE_TREE = "scan-enable tree"
REPAIR_RULES = [
    ("repair buffers", r"(rebuffer|load_slew)\d+$", r"(BUF|INV|CKINV)"),
    ("rebuilt logic", r"remap\d+$", r"[A-Z]"),
]
MASTER_RULES = [
    ("tie cells", r"TIE(HI|LO)"),
    ("clock gates", r"ICG"),
    ("flops", r"(DFF|SDF)"),
]
LOGIC = "logic"
CLASSES = ["logic", "flops", "clock gates", "tie cells", "lockup latch", "clock tree", "port buffers",
           SCAN_ENABLE_TREE, "repair buffers", "rebuilt logic", "hold buffers", "taps", "fill"]
PHYSICAL = ("taps", "fill")
BUFFER_MASTER = re.compile(r"(BUF|INV|CKINV|HB\d)")
# The kit's delay cells count as hold buffers under any name, so that an ECO that places them by hand is counted.
DELAY_CELL = re.compile(r"HB\d")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size and name not in masters:
                masters[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1) if kind else "CORE")
    if not masters:
        fail("no cell sizes read from the LEFs")
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path, with_nets):
    components = []
    nets = []
    declared = None
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "COMPONENTS":
                    section, declared = "components", int(words[1])
                elif words[0] == "NETS" and with_nets:
                    section = "nets"
                continue
            if words[0] == "END":
                if section == "components" and not with_nets:
                    break
                section = None
                continue
            if section == "components":
                if words[0] == "-":
                    components.append((words[1], words[2]))
            elif words[0] == "-":
                current = []
                nets.append((words[1], current))
                words = words[2:]
            if section == "nets" and current is not None:
                # Connections come before the first property, and routing follows it.
                text = " ".join(words)
                plus = text.find("+")
                done = plus >= 0 or text.endswith(";")
                if plus >= 0:
                    text = text[:plus]
                current.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))
                if done:
                    current = None
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        fail(f"{path}: {len(components)} components read, {declared} declared")
    if with_nets and not nets:
        fail(f"{path}: no NETS section")
    return components, nets


def read_netlist(path, masters):
    components = []
    for line in open(path):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\($", line.rstrip())
        if not match:
            continue
        if match.group(1) not in masters:
            fail(f"{path}: no LEF size for {match.group(1)} ({match.group(2)})")
        components.append((unescape(match.group(2)), match.group(1)))
    if not components:
        fail(f"{path}: no cells read")
    return components


def scan_enable_tree(components, nets):
    masters = dict(components)
    loads = defaultdict(list)
    driven = {}
    for net, pins in nets:
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if instance not in masters:
                fail(f"net {net} names {instance}, which is no component")
            if pin == "Y":
                driven[instance] = net
            elif pin == "A":
                loads[net].append(instance)
    roots = [net for net, pins in nets if ("PIN", "scan_en") in pins]
    if len(roots) != 1:
        fail(f"{len(roots)} nets on the scan_en port")
    tree = set()
    pending = list(roots)
    while pending:
        for instance in loads[pending.pop()]:
            if instance not in tree and BUFFER_MASTER.match(masters[instance]) and instance in driven:
                tree.add(instance)
                pending.append(driven[instance])
    return tree


def classify(name, master, synthesized, tree):
    plain = unescape(name)
    if DELAY_CELL.match(master):
        return "hold buffers"
    for label, pattern, expected in NAME_RULES:
        if re.match(pattern, plain):
            if not re.match(expected, master):
                return None
            return label
    if name in tree:
        return SCAN_ENABLE_TREE
    for label, pattern, expected in REPAIR_RULES:
        if re.match(pattern, plain):
            return label if re.match(expected, master) else None
    for label, pattern in MASTER_RULES:
        if re.match(pattern, master):
            return label
    if plain in synthesized:
        return LOGIC
    return None


def breakdown(components, masters, synthesized, tree, stage):
    counts = Counter()
    areas = Counter()
    macros = [0, 0.0]
    unknown = []
    for name, master in components:
        if master not in masters:
            fail(f"{stage}: no LEF size for {master} ({name})")
        area, kind = masters[master]
        if kind == "BLOCK":
            macros[0] += 1
            macros[1] += area
            continue
        label = classify(name, master, synthesized, tree)
        if label is None:
            unknown.append(f"{name} ({master})")
            continue
        counts[label] += 1
        areas[label] += area
    if unknown:
        fail(f"{stage}: no class for {len(unknown)} instances, first {', '.join(unknown[:5])}")
    return counts, areas, macros


def print_stage(stage, path, counts, areas, macros):
    cell_area = sum(areas[label] for label in CLASSES if label not in PHYSICAL)
    cell_count = sum(counts[label] for label in CLASSES if label not in PHYSICAL)
    title = f"{TITLES.get(stage, stage)} ({os.path.basename(path)})"
    print(title)
    print("~" * len(title))
    print()
    rule = f"{'=' * 18} {'=' * 7} {'=' * 9} {'=' * 6}"
    print(rule)
    print(f"{'class':18} {'cells':>7} {'um2':>9} {'share':>6}")
    print(rule)
    for label in CLASSES:
        share = "" if label in PHYSICAL else f"{100 * areas[label] / cell_area:5.1f}%"
        print(f"{label:18} {counts[label]:7d} {areas[label]:9.1f} {share:>6}".rstrip())
    print(f"{'cells':18} {cell_count:7d} {cell_area:9.1f} {'100.0%':>6}")
    print(f"{'macros':18} {macros[0]:7d} {macros[1]:9.1f}")
    print(rule)
    print()


def run_breakdown(args):
    masters = read_lefs(args.lef)
    stages = []
    for entry in args.def_files:
        stage, _, path = entry.partition("=")
        if not path:
            fail(f"--def {entry} is not STAGE=FILE")
        stages.append((stage, path))
    missing = [path for path in [args.synth] + [path for _, path in stages] if not os.path.isfile(path)]
    if missing:
        fail(f"missing {' '.join(missing)}")

    # Every stage's logic is told apart from inserted cells by the names that synthesis gave.
    components = read_netlist(args.synth, masters)
    synthesized = {name for name, _ in components}
    counts, areas, macros = breakdown(components, masters, synthesized, set(), "synthesis")
    print_stage("synthesis", args.synth, counts, areas, macros)
    for stage, path in stages:
        components, nets = read_def(path, with_nets=True)
        tree = scan_enable_tree(components, nets)
        counts, areas, macros = breakdown(components, masters, synthesized, tree, stage)
        print_stage(stage, path, counts, areas, macros)
    return 0


def load_kind(instance, pin, masters, placed):
    if instance == "PIN":
        return "output port"
    master = placed[instance]
    if masters[master][1] == "BLOCK":
        return "SRAM " + pin.split("[")[0]
    if re.match(r"(DFF|SDF)", master):
        return f"flop {pin}"
    return "logic"


def run_hold_loads(args):
    masters = read_lefs(args.lef)
    components, nets = read_def(args.def_file, with_nets=True)
    placed = dict(components)
    missing = sorted({master for master in placed.values() if master not in masters})
    if missing:
        fail(f"hold-loads: no LEF size for {' '.join(missing[:5])}")
    driven = {}
    pins_of = {}
    for net, pins in nets:
        pins_of[net] = pins
        for instance, pin in pins:
            if instance != "PIN" and pin == "Y" and BUFFER_MASTER.match(placed.get(instance, "")):
                driven[instance] = net

    # A hold buffer is charged to what its chain reaches through further buffers and inverters.
    reached = {}

    def ends(buffer):
        if buffer not in reached:
            reached[buffer] = set()
            found = set()
            for instance, pin in pins_of.get(driven.get(buffer), []):
                if instance == buffer:
                    continue
                if instance in driven and pin == "A":
                    found |= ends(instance)
                else:
                    found.add(load_kind(instance, pin, masters, placed))
            reached[buffer] = found
        return reached[buffer]

    counts = Counter()
    areas = Counter()
    for name, master in components:
        if not (unescape(name).startswith("hold") or DELAY_CELL.match(master)):
            continue
        kinds = ends(name) if name in driven else {"unconnected"}
        ranked = sorted(kinds, key=lambda kind: (not kind.startswith("SRAM"), kind != "flop SI", kind != "flop D", kind))
        counts[ranked[0] if ranked else "unconnected"] += 1
        areas[ranked[0] if ranked else "unconnected"] += masters[master][0]
    if not counts:
        print(f"hold-loads: no hold buffers in {args.def_file}")
        return 0
    total = sum(areas.values())
    rule = f"{'=' * 18} {'=' * 7} {'=' * 8} {'=' * 6}"
    print(rule)
    print(f"{'load':18} {'buffers':>7} {'um2':>8} {'share':>6}")
    print(rule)
    for kind, count in counts.most_common():
        print(f"{kind:18} {count:7d} {areas[kind]:8.1f} {100 * areas[kind] / total:5.1f}%")
    print(f"{'all':18} {sum(counts.values()):7d} {total:8.1f} {'100.0%':>6}")
    print(rule)
    return 0


def run_hold_share(args):
    masters = read_lefs(args.lef)
    components, _ = read_def(args.def_file, with_nets=False)
    hold = [0, 0.0]
    cell_area = 0.0
    for name, master in components:
        if master not in masters:
            fail(f"hold-share: no LEF size for {master} ({name})")
        area, kind = masters[master]
        if kind == "BLOCK" or re.match(r"(FILLER|TAPCELL|DECAP)", master):
            continue
        cell_area += area
        if unescape(name).startswith("hold") or DELAY_CELL.match(master):
            hold[0] += 1
            hold[1] += area
    if cell_area == 0:
        fail(f"hold-share: no standard cells in {args.def_file}")
    share = 100 * hold[1] / cell_area
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} hold-share: {hold[0]} hold buffers, {hold[1]:.1f} of {cell_area:.1f} um2 of cells, "
          f"{share:.2f}% (at most {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    stages = commands.add_parser("breakdown")
    stages.add_argument("--synth", required=True)
    stages.add_argument("--def", dest="def_files", action="append", default=[], metavar="STAGE=FILE")
    stages.add_argument("--lef", action="append", required=True)
    share = commands.add_parser("hold-share")
    share.add_argument("--def", dest="def_file", required=True)
    share.add_argument("--lef", action="append", required=True)
    share.add_argument("--limit", type=float, required=True)
    loads = commands.add_parser("hold-loads")
    loads.add_argument("--def", dest="def_file", required=True)
    loads.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    if args.command == "breakdown":
        return run_breakdown(args)
    if args.command == "hold-loads":
        return run_hold_loads(args)
    return run_hold_share(args)


if __name__ == "__main__":
    sys.exit(main())

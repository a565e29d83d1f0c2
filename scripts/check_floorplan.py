#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys

# TARGETS
UTILISATION = 0.46
ASPECT = 1.6
ASPECT_TOLERANCE = 0.1
CORE_UM = (203.526, 127.170)
DIE_UM = (207.846, 131.490)
PLACED_UTILISATION_MAX = 0.65
MACRO_HALO_UM = 2.0
TOP_SIGNAL_LAYER = 7
CHAIN_COUNT = 16
ALLOWED_ORIENTATIONS = {"N", "FN"}


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.failures = []

    def expect(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print("PASS %s" % name)
        else:
            self.failed += 1
            self.failures.append(name)
            print("FAIL %s%s" % (name, ": " + detail if detail else ""))


def read_lef_sizes(lef_dir):
    sizes = {}
    for name in sorted(os.listdir(lef_dir)):
        if not name.endswith(".lef"):
            continue
        text = open(os.path.join(lef_dir, name)).read()
        for macro, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes.setdefault(macro, (float(width), float(height)))
    return sizes


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise SystemExit("DEF has no %s section" % name)
    return match.group(1)


def read_def(text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(
            r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        rows.append((float(x) / units, float(y) / units, int(count) * float(step) / units))
    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        if place:
            components.append({"name": name.replace("\\", ""), "master": master, "status": place.group(1),
                               "x": float(place.group(2)) / units, "y": float(place.group(3)) / units,
                               "orient": place.group(4)})
        else:
            components.append({"name": name.replace("\\", ""), "master": master, "status": "UNPLACED"})
    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, _, rest = match.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        special = "+ SPECIAL" in rest or re.search(r"USE\s+(POWER|GROUND)", rest)
        pins[name] = {"layer": layer.group(1) if layer else None,
                      "x": float(place.group(2)) / units if place else None,
                      "y": float(place.group(3)) / units if place else None,
                      "special": bool(special)}
    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split("+")[0]
        nets[name] = {"pins": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head),
                      "layers": set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", rest))}
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def setting(text, pattern, name):
    match = re.search(pattern, text, re.M)
    if not match:
        raise SystemExit("flow setting %s not found" % name)
    return match.group(1)


def check_settings(check, args):
    floorplan = open(args.floorplan).read()
    place = open(args.place).read()
    if args.utilisation_max is None:
        stop = float(setting(floorplan, r"abs\(\$utilisation - ([\d.]+)\)", "utilisation stop"))
        check.expect("setting utilisation stop at %.0f%%" % (UTILISATION * 100), math.isclose(stop, UTILISATION))
    else:
        stop = float(setting(floorplan, r"\$utilisation > ([\d.]+)", "utilisation cap"))
        check.expect("setting starting utilisation at most %.0f%%" % (args.utilisation_max * 100),
                     stop <= args.utilisation_max, "%.0f%%" % (stop * 100))
    halo = float(setting(floorplan, r"^set macro_halo\s+([\d.]+)", "macro_halo"))
    check.expect("setting macro halo", halo >= MACRO_HALO_UM, "%.1f um" % halo)
    check.expect("setting halo used for rows", "-halo_width_x $macro_halo" in floorplan and "-halo_width_y $macro_halo" in floorplan)
    orientations = set(re.findall(r"-orientation\s+(?:\[expr \{[^}]*\"(\w+)\"\s*:\s*\"(\w+)\"\}\]|(\w+))", floorplan))
    used = {value for group in orientations for value in group if value}
    check.expect("setting macro orientations R0 and MY only", used and used <= {"R0", "MY"}, " ".join(sorted(used)))
    layers = setting(place, r"^set_routing_layers\s+-signal\s+(\S+)", "routing layers")
    top = int(re.match(r"M\d+-M(\d+)", layers).group(1))
    check.expect("setting signal layers up to M%d" % TOP_SIGNAL_LAYER, top <= TOP_SIGNAL_LAYER, layers)


def check_layout(check, layout, sizes, args):
    die = layout["die"]
    rows = layout["rows"]
    check.expect("rows present", bool(rows))
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + sizes_row_height(layout))
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    aspect = core_width / core_height
    if args.die_area_max is None:
        check.expect("core aspect %.1f" % ASPECT, abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "%.2f" % aspect)
        check.expect("core %.3f x %.3f um" % CORE_UM,
                     all(abs(a - b) < 1e-3 for a, b in zip((core_width, core_height), CORE_UM)),
                     "%.3f x %.3f" % (core_width, core_height))
        check.expect("die %.3f x %.3f um" % DIE_UM,
                     all(abs(a - b) < 1e-3 for a, b in zip((die[2] - die[0], die[3] - die[1]), DIE_UM)),
                     "%.3f x %.3f" % (die[2] - die[0], die[3] - die[1]))
    else:
        die_width = die[2] - die[0]
        die_height = die[3] - die[1]
        check.expect("die area at most %.0f um2" % args.die_area_max, die_width * die_height <= args.die_area_max,
                     "%.1f um2" % (die_width * die_height))
        low, high = args.aspect
        check.expect("die width over height %.2f to %.2f" % (low, high), low <= die_width / die_height <= high,
                     "%.3f" % (die_width / die_height))

    missing = sorted({c["master"] for c in layout["components"] if c["master"] not in sizes})
    check.expect("every master has a LEF size", not missing, " ".join(missing[:5]))
    if missing:
        return
    unplaced = [c["name"] for c in layout["components"] if c["status"] == "UNPLACED"]
    check.expect("every instance placed", not unplaced, "%d unplaced, first %s" % (len(unplaced), unplaced[:1]))
    macros = [c for c in layout["components"] if c["master"].startswith("fake")]
    cells = [c for c in layout["components"] if not c["master"].startswith("fake") and c["status"] != "UNPLACED"]
    core_area = core_width * core_height
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells
                    if not c["master"].startswith(("FILLER", "DECAP")))
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros)
    placed = (cell_area + macro_area) / core_area
    check.expect("placed utilisation %.0f%% to %.0f%%" % (UTILISATION * 100, PLACED_UTILISATION_MAX * 100),
                 UTILISATION - 0.01 <= placed <= PLACED_UTILISATION_MAX, "%.1f%%" % (placed * 100))
    print("INFO core %.2f x %.2f um, die %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilisation %.1f%%"
          % (core_width, core_height, die[2] - die[0], die[3] - die[1], cell_area, macro_area, placed * 100))

    # MACROS
    check.expect("20 macros", len(macros) == 20, str(len(macros)))
    bad = [m["name"] for m in macros if m["orient"] not in ALLOWED_ORIENTATIONS]
    check.expect("macro orientation N or FN", not bad, ", ".join(bad[:3]))
    boxes = {m["name"]: box(m, sizes) for m in macros}
    outside = [n for n, b in boxes.items() if b[0] < core[0] - 1e-6 or b[1] < core[1] - 1e-6
               or b[2] > core[2] + 1e-6 or b[3] > core[3] + 1e-6]
    check.expect("macros inside the core", not outside, ", ".join(outside[:3]))
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    check.expect("macros apart", not clashes, str(clashes[:2]))

    middle_y = (core[1] + core[3]) / 2
    path_banks = {}
    for m in macros:
        found = re.search(r"u_path\D*(\d+).*u_bank\D*(\d+)", m["name"])
        if found:
            path_banks[(int(found.group(1)), int(found.group(2)))] = m
    check.expect("16 path banks", len(path_banks) == 16, str(len(path_banks)))
    wrong = []
    for (path, bank), m in sorted(path_banks.items()):
        b = boxes[m["name"]]
        if (path < 4) != (b[1] > middle_y):
            wrong.append("%s not in the %s row" % (m["name"], "north" if path < 4 else "south"))
        if m["orient"] != ("FN" if bank == 0 else "N"):
            wrong.append("%s faces away from its channel" % m["name"])
        partner = path_banks.get((path, 1 - bank))
        if partner and bank == 0:
            gap = boxes[partner["name"]][0] - b[2]
            if not 10 <= gap <= 20:
                wrong.append("path %d pin channel %.1f um" % (path, gap))
    check.expect("path banks in two rows facing their channels", not wrong, "; ".join(wrong[:3]))
    rows_left = min(boxes[m["name"]][0] for m in path_banks.values()) if path_banks else core[0]
    rows_right = max(boxes[m["name"]][2] for m in path_banks.values()) if path_banks else core[2]

    west = [m for m in macros if "u_in_bank" in m["name"]]
    east = [m for m in macros if re.search(r"u_trace|u_gap", m["name"])]
    check.expect("input banks in the west band facing east",
                 len(west) == 2 and all(m["orient"] == "FN" and boxes[m["name"]][2] <= rows_left for m in west))
    check.expect("trace and gap memories in the east band facing west",
                 len(east) == 2 and all(m["orient"] == "N" and boxes[m["name"]][0] >= rows_right for m in east))

    # HALOS
    halos = [(b[0] - MACRO_HALO_UM, b[1] - MACRO_HALO_UM, b[2] + MACRO_HALO_UM, b[3] + MACRO_HALO_UM)
             for b in boxes.values()]
    intruders = [c["name"] for c in cells if any(overlap(box(c, sizes), h) for h in halos)]
    check.expect("no cell inside a macro halo of %.0f um" % MACRO_HALO_UM, not intruders,
                 "%d cells, first %s" % (len(intruders), intruders[:2]))

    # PINS
    pins = {n: p for n, p in layout["pins"].items() if not p["special"]}
    unplaced_pins = [n for n, p in pins.items() if p["x"] is None]
    check.expect("every pin placed", not unplaced_pins, ", ".join(unplaced_pins[:3]))
    if unplaced_pins:
        return
    height = die[3] - die[1]
    near = 1.0

    def edge(pin):
        if pin["x"] <= die[0] + near:
            return "west"
        if pin["x"] >= die[2] - near:
            return "east"
        if pin["y"] >= die[3] - near:
            return "north"
        if pin["y"] <= die[1] + near:
            return "south"
        return "inside"

    def middle(pin):
        return abs(pin["y"] - (die[1] + die[3]) / 2) <= 0.2 * height

    groups = [
        ("llr_ pins west at mid-height", lambda n: n.startswith("llr_"), lambda p: edge(p) == "west" and middle(p)),
        ("res_ pins east at mid-height", lambda n: n.startswith("res_"), lambda p: edge(p) == "east" and middle(p)),
        ("reg_, scan_ and rst_ pins north over the west band",
         lambda n: n.startswith(("reg_", "scan_", "rst_")), lambda p: edge(p) == "north" and p["x"] < rows_left),
        ("clock pins north over the middle gap", lambda n: n.startswith("clk_"),
         lambda p: edge(p) == "north" and rows_left + 0.4 * (rows_right - rows_left) < p["x"]
         < rows_right - 0.4 * (rows_right - rows_left)),
    ]
    for label, member, rule in groups:
        chosen = [n for n in pins if member(n)]
        wrong = [n for n in chosen if not rule(pins[n])]
        check.expect(label, chosen and not wrong, "%d of %d wrong, first %s" % (len(wrong), len(chosen), wrong[:2]))
    high = [n for n, p in pins.items() if p["layer"] and int(p["layer"][1:]) > TOP_SIGNAL_LAYER]
    check.expect("signal pins on M1 to M%d" % TOP_SIGNAL_LAYER, not high, ", ".join(high[:3]))
    routed_high = [n for n, net in layout["nets"].items()
                   if any(int(layer[1:]) > TOP_SIGNAL_LAYER for layer in net["layers"])]
    check.expect("signal wires on M1 to M%d" % TOP_SIGNAL_LAYER, not routed_high, ", ".join(routed_high[:3]))


def pin_edges(layout):
    """Each signal pin's edge and place along it, in um."""
    die = layout["die"]
    near = 1.0
    edges = {}
    for name, pin in layout["pins"].items():
        if pin["special"] or pin["x"] is None:
            continue
        if pin["x"] <= die[0] + near:
            edges[name] = ("west", pin["y"])
        elif pin["x"] >= die[2] - near:
            edges[name] = ("east", pin["y"])
        elif pin["y"] >= die[3] - near:
            edges[name] = ("north", pin["x"])
        elif pin["y"] <= die[1] + near:
            edges[name] = ("south", pin["x"])
        else:
            edges[name] = ("inside", pin["x"])
    return edges


def check_reference_pins(check, layout, reference):
    ours = pin_edges(layout)
    theirs = pin_edges(reference)
    wrong = []
    for edge in ("west", "east", "north", "south", "inside"):
        order = [n for n, _ in sorted(((n, p) for n, p in ours.items() if p[0] == edge), key=lambda item: (item[1][1], item[0]))]
        wanted = [n for n, _ in sorted(((n, p) for n, p in theirs.items() if p[0] == edge), key=lambda item: (item[1][1], item[0]))]
        if order != wanted:
            first = next((i for i, (a, b) in enumerate(zip(order, wanted)) if a != b), min(len(order), len(wanted)))
            wrong.append("%s edge: %d pins against %d, first difference at place %d (%s, reference %s)"
                         % (edge, len(order), len(wanted), first, order[first] if first < len(order) else "none",
                            wanted[first] if first < len(wanted) else "none"))
    check.expect("ports on the reference's edges in its order", not wrong, "; ".join(wrong[:2]))
    layers = [n for n in theirs if n in ours and layout["pins"][n]["layer"] != reference["pins"][n]["layer"]]
    check.expect("ports on the reference's layers", not layers,
                 "%d differ, first %s" % (len(layers), layers[:1]))


def sizes_row_height(layout):
    ys = sorted({r[1] for r in layout["rows"]})
    steps = [b - a for a, b in zip(ys, ys[1:]) if b > a]
    return min(steps) if steps else 0.27


def check_scan(check, layout):
    masters = {c["name"]: c["master"] for c in layout["components"]}
    readers = {}
    outputs = {}
    port_nets = {}
    for name, net in layout["nets"].items():
        for inst, pin in net["pins"]:
            inst = inst.replace("\\", "")
            if inst == "PIN":
                port_nets[pin] = name
                continue
            readers.setdefault(name, []).append((inst, pin))
            outputs[(inst, pin)] = name

    def through_buffers(net):
        """Scan inputs and nets reached from net through buffers and inverters only."""
        sinks = []
        nets = [net]
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in readers.get(current, []):
                master = masters.get(inst, "")
                if master.startswith("SDFH") and pin == "SI":
                    sinks.append(inst)
                elif master.startswith("DLL") and pin == "D":
                    sinks.append(inst)
                elif re.match(r"(BUF|INV|CKINV|HB)", master) and pin == "A":
                    following = outputs.get((inst, "Y"))
                    if following:
                        nets.append(following)
                        pending.append(following)
        return sinks, nets

    flops = [n for n, m in masters.items() if m.startswith("SDFH")]
    plain = [n for n, m in masters.items() if re.match(r"DFFH|DFFL", m)]
    check.expect("every flop but the reset synchronisers is a scan flop",
                 all(masters[n].startswith("DFFASRHQN") for n in plain), ", ".join(plain[:3]))
    lengths = []
    seen = set()
    problems = []
    for chain in range(CHAIN_COUNT):
        net = port_nets.get("scan_in[%d]" % chain)
        count = 0
        last = None
        while net is not None:
            sinks, nets = through_buffers(net)
            if len(sinks) != 1:
                if sinks:
                    problems.append("chain %d forks into %d scan inputs" % (chain, len(sinks)))
                break
            inst = sinks[0]
            if masters[inst].startswith("SDFH"):
                if inst in seen:
                    problems.append("%s on two chains" % inst)
                    break
                seen.add(inst)
                count += 1
                last = inst
                net = outputs.get((inst, "QN"))
            else:
                net = outputs.get((inst, "Q"))
        ending = port_nets.get("scan_out[%d]" % chain)
        if net is None or ending not in through_buffers(net)[1]:
            problems.append("chain %d does not end at scan_out[%d]" % (chain, chain))
        if last and "stage1" in last:
            problems.append("chain %d ends on a synchroniser's first stage" % chain)
        lengths.append(count)
    check.expect("%d chains from scan_in to scan_out" % CHAIN_COUNT, not problems, "; ".join(problems[:3]))
    check.expect("every scan flop on a chain", len(seen) == len(flops), "%d of %d" % (len(seen), len(flops)))
    check.expect("chains balanced to within one flop", lengths and max(lengths) - min(lengths) <= 1,
                 "%s" % lengths)
    print("INFO %d scan flops in chains of %s" % (len(flops), sorted(set(lengths))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--place", required=True)
    parser.add_argument("--die-area-max", type=float, metavar="UM2",
                        help="hold the die to this area and --aspect instead of the base's fixed outline")
    parser.add_argument("--aspect", default="1.55-1.65", metavar="LOW-HIGH",
                        help="die width over height, with --die-area-max")
    parser.add_argument("--utilisation-max", type=float, metavar="FRACTION",
                        help="the floorplan's cap on the starting utilisation, instead of the base's fixed 46%%")
    parser.add_argument("--reference-def", help="ports must keep the edges, order and layers of this DEF")
    parser.add_argument("--patch", help="sed script applied to the DEF before the check")
    parser.add_argument("--expect-failure", metavar="CHECK", help="pass only if this check fails")
    args = parser.parse_args()
    args.aspect = tuple(float(value) for value in args.aspect.split("-"))

    text = open(args.def_file).read()
    if args.patch:
        text = subprocess.run(["sed", "-E", "-f", args.patch], input=text, capture_output=True, text=True,
                              check=True).stdout
    check = Check()
    try:
        check_settings(check, args)
        layout = read_def(text)
        check_layout(check, layout, read_lef_sizes(args.lef_dir), args)
        if args.reference_def:
            check_reference_pins(check, layout, read_def(open(args.reference_def).read()))
        check_scan(check, layout)
    except (SystemExit, Exception) as error:
        print("FAIL the check could not run: %s" % error)
        print("%d passed, %d failed" % (check.passed, check.failed + 1))
        return 1
    print("%d passed, %d failed" % (check.passed, check.failed))
    if args.expect_failure:
        if args.expect_failure in check.failures:
            print("the damaged layout fails '%s' as it should" % args.expect_failure)
            return 0
        print("the damaged layout does not fail '%s'" % args.expect_failure)
        return 1
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())

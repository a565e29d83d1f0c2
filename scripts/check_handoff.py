#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

# TOLERANCE
# Both sides come from the same timer and parasitics, so only the view's tables separate them. An optimistic
# view hides misses at the top, so at any port arc its slack may exceed the flat block's by 1 ps at most. A
# pessimistic view costs the top margin but no miss, so it may fall short by up to 1% of the port clock's
# period, which is a third of the clock's setup uncertainty or less. That is 11.1 ps on clk_dec at 900 MHz
# and 10 ps at 1 GHz in the functional and at-speed modes, and 100 ps on clk_reg and on both clocks in the
# shift and capture modes.
OPTIMISTIC_PS = 1.0
PESSIMISTIC_SHARE = 0.01

# VIEWS
# Each Liberty view models one mode at one corner, and its file ends in its label. The SPEF files are one
# extraction under the name of each corner.
VIEWS = (("ss", "func", "ss"), ("tt", "func", "tt"), ("ff", "func", "ff"),
         ("shift_ss", "shift", "ss"), ("shift_ff", "shift", "ff"),
         ("capture_ss", "capture", "ss"), ("capture_ff", "capture", "ff"),
         ("atspeed_ss", "atspeed", "ss"), ("atspeed_ff", "atspeed", "ff"))
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift", "capture", "atspeed")
SESSION_TIMEOUT_S = 900


class ViewsMissing(Exception):
    pass


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.failures = []

    def expect(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print("PASS %s%s" % (name, " (%s)" % detail if detail else ""))
        else:
            self.failed += 1
            self.failures.append(name)
            print("FAIL %s%s" % (name, ": " + detail if detail else ""))


# DEF PINS
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) for v in re.search(
        r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
    match = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not match:
        raise RuntimeError("the DEF has no PINS section")
    pins = {}
    for entry in match.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", entry, re.S)
        if not head:
            continue
        name, rest = head.groups()
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
        shapes = []
        for port in re.split(r"\+\s+PORT\b", rest)[1:] if "+ PORT" in rest else [rest]:
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                raise RuntimeError("DEF pin %s has a port without a placement" % name)
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s+LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                    port):
                shapes.append((layer,) + place_rect(int(x1), int(y1), int(x2), int(y2), x - die[0], y - die[1],
                                                    orient))
        pins[name.replace("\\", "")] = {"direction": direction.group(1) if direction else None,
                                        "shapes": sorted(shapes)}
    layers = set(re.findall(r"(?:ROUTED|NEW|SHIELD)\s+(M\d+)", text))
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise RuntimeError("the DEF has no COMPONENTS section")
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(1), re.M))
    return {"units": units, "die": (die[2] - die[0], die[3] - die[1]), "design": design, "pins": pins,
            "layers": layers, "masters": masters}


def place_rect(x1, y1, x2, y2, x, y, orient):
    turns = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "FN": lambda a, b: (-a, b),
             "FS": lambda a, b: (a, -b), "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a),
             "FW": lambda a, b: (-b, -a), "FE": lambda a, b: (b, a)}
    if orient not in turns:
        raise RuntimeError("unknown pin orientation %s" % orient)
    ax, ay = turns[orient](x1, y1)
    bx, by = turns[orient](x2, y2)
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


# LEF ABSTRACT
def read_lef(path, units):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        raise RuntimeError("the LEF has no MACRO")
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise RuntimeError("the LEF macro has no SIZE")

    def scaled(value):
        return int(round(float(value) * units))

    def shapes_of(block):
        shapes = []
        layer = None
        for line in block.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", line)
            if found:
                x1, y1, x2, y2 = (scaled(v) for v in found.groups())
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif re.match(r"\s*(POLYGON|PATH)\b", line):
                raise RuntimeError("the LEF has a %s, which this check does not read" % line.split()[0])
        return sorted(shapes)

    pins = {}
    for pin, block in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", block, re.M)
        pins[pin] = {"direction": direction.group(1) if direction else None, "shapes": shapes_of(block)}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    return {"name": name, "foreign": re.findall(r"^\s*FOREIGN\s+(\S+)", body, re.M),
            "size": (scaled(size.group(1)), scaled(size.group(2))), "pins": pins,
            "obstructions": shapes_of(obstruction.group(1)) if obstruction else []}


def edges(shapes, die):
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 <= 0:
            found.add("W")
        if x2 >= die[0]:
            found.add("E")
        if y1 <= 0:
            found.add("S")
        if y2 >= die[1]:
            found.add("N")
    return "".join(sorted(found)) or "inside"


def check_abstract(check, layout, abstract):
    check.expect("LEF size equals the die", abstract["size"] == layout["die"],
                 "%s against %s in DEF units" % (abstract["size"], layout["die"]))
    missing = sorted(set(layout["pins"]) - set(abstract["pins"]))
    extra = sorted(set(abstract["pins"]) - set(layout["pins"]))
    check.expect("LEF pins named as the DEF pins", not missing and not extra,
                 "%d pins" % len(layout["pins"]) if not missing and not extra else
                 "missing %s, extra %s" % (missing[:3], extra[:3]))
    common = sorted(set(layout["pins"]) & set(abstract["pins"]))
    results = {"direction": [], "layer": [], "edge": [], "shape": []}
    for name in common:
        ours, theirs = layout["pins"][name], abstract["pins"][name]
        if ours["direction"] != theirs["direction"]:
            results["direction"].append("%s %s/%s" % (name, theirs["direction"], ours["direction"]))
        layers = (sorted({s[0] for s in theirs["shapes"]}), sorted({s[0] for s in ours["shapes"]}))
        if layers[0] != layers[1]:
            results["layer"].append("%s %s/%s" % (name, ",".join(layers[0]), ",".join(layers[1])))
        sides = (edges(theirs["shapes"], abstract["size"]), edges(ours["shapes"], layout["die"]))
        if sides[0] != sides[1]:
            results["edge"].append("%s %s/%s" % (name, sides[0], sides[1]))
        if theirs["shapes"] != ours["shapes"]:
            results["shape"].append(name)
    for kind, wrong in results.items():
        check.expect("LEF pin %ss equal the DEF's" % kind, not wrong,
                     "%d of %d differ (LEF/DEF), first %s" % (len(wrong), len(common), wrong[:3]) if wrong
                     else "%d pins" % len(common))
    covered = {s[0] for s in abstract["obstructions"]}
    bare = sorted(layout["layers"] - covered, key=lambda layer: int(layer[1:]))
    check.expect("LEF obstructions on every metal layer that the layout uses", layout["layers"] and not bare,
                 ", ".join(bare) if bare else ", ".join(sorted(layout["layers"], key=lambda layer: int(layer[1:]))))


# BLOCK NAME
# Every view must give the block the same name. Where the views rename the layout's block, the layout's own GDS
# cells (vias) must carry the new name as a prefix, because a chip's merge keeps one cell of each name.
def view_names(views, abstract):
    names = {"LEF MACRO": [abstract["name"]], "LEF FOREIGN": abstract["foreign"]}
    for label, _, _ in VIEWS:
        with open(views["_%s.lib" % label]) as handle:
            names["%s Liberty cell" % label] = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', handle.read(), re.M)
    with open(views[".v"]) as handle:
        names["netlist module"] = re.findall(r"^module\s+([^\s(]+)", handle.read(), re.M)
    for mode in MODES:
        with open(views["_%s.sdc" % mode]) as handle:
            names["%s SDC current_design" % mode] = re.findall(r"^current_design\s+(\S+)", handle.read(), re.M)
    for corner in CORNERS:
        with open(views["_%s.spef" % corner]) as handle:
            header = "".join(line for _, line in zip(range(50), handle))
        names["%s SPEF *DESIGN" % corner] = re.findall(r'^\*DESIGN\s+"([^"]*)"', header, re.M)
    return names


def gds_cells(path):
    try:
        import klayout.db as db
    except ImportError as error:
        raise RuntimeError("the GDS cannot be read: %s" % error)
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    return tops, [cell.name for cell in layout.each_cell() if cell.name not in tops]


def check_names(check, names, gds, block, layout):
    wrong = ["%s %s" % (label, ", ".join(found) or "none") for label, found in names.items() if found != [block]]
    tops, children = gds
    if tops != [block]:
        wrong.append("GDS top cell %s" % (", ".join(tops) or "none"))
    own = sorted(name for name in children if name not in layout["masters"])
    renamed = block != layout["design"]
    if renamed:
        kept = [name for name in own if not name.startswith(block + "_")]
        if kept:
            wrong.append("%d own GDS cells without the prefix %s_, first %s" % (len(kept), block, ", ".join(kept[:3])))
    detail = "%s in the LEF's MACRO and FOREIGN, the %d Liberty views, the netlist, the %d SDC and %d SPEF files and" \
        " the GDS top cell" % (block, len(VIEWS), len(MODES), len(CORNERS))
    if renamed:
        detail += ", with %d own GDS cells prefixed (layout %s)" % (len(own), layout["design"])
    check.expect("every view names the block", not wrong, "; ".join(wrong) if wrong else detail)


# SESSIONS
def run_session(args, label, variables):
    log = os.path.join(args.work, label + ".log")
    environment = dict(os.environ, PLATFORM_DIR=args.platform, NUM_CORES=str(args.threads), **variables)
    command = shlex.split(args.layout) + [os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                       "check_handoff.tcl")]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    with open(log) as handle:
        lines = handle.read().splitlines()
    if status != 0:
        raise RuntimeError("session %s ended with %s, see %s: %s" % (label, status, log, lines[-1:]))
    if "SDC END" not in lines:
        raise RuntimeError("session %s did not finish reading its constraints, see %s" % (label, log))
    return lines


def unlinked_masters(lines):
    return [line.split()[2] for line in lines if line.startswith("UNLINKED ")]


def check_linked(check, sessions):
    missing = {label: masters for label, masters in sessions.items() if masters}
    if missing:
        masters = sorted({master for found in missing.values() for master in found})
        detail = "%d cells in %d sessions, first %s in %s" % (
            sum(len(found) for found in missing.values()), len(missing), ", ".join(masters[:3]), sorted(missing)[0])
    else:
        detail = "%d sessions" % len(sessions)
    check.expect("every cell links to a library cell", not missing, detail)


def expect_quiet(check, name, lines):
    inside = lines[lines.index("SDC BEGIN") + 1:lines.index("SDC END")]
    messages = [line for line in inside if re.search(r"\b(WARNING|ERROR|Error)\b", line)]
    check.expect(name + " without a message", not messages,
                 "%d messages, first %s" % (len(messages), messages[:2]) if messages else "")


def check_annotation(check, lines, corner):
    counts = {}
    loaded = []
    dangling = 0
    for line in lines:
        found = re.match(r"ANNOTATION (unannotated|partially unannotated) (\d+)$", line)
        if found:
            counts[found.group(1)] = int(found.group(2))
        found = re.match(r"UNANNOTATED (\S+) (\d+)$", line)
        if found:
            if int(found.group(2)):
                loaded.append(found.group(1))
            else:
                dangling += 1
    if len(counts) != 2 or counts["unannotated"] != len(loaded) + dangling:
        raise RuntimeError("the parasitic annotation report at %s was not read in full" % corner)
    partly = counts["partially unannotated"]
    check.expect("netlist and %s SPEF: every loaded net annotated" % corner, not loaded and not partly,
                 "%d unannotated drivers with loads, first %s, %d partly annotated" % (len(loaded), loaded[:3], partly)
                 if loaded or partly else "%d drivers without parasitics, all on nets without a load" % dangling)


# PORT CONTEXT
# Every port is timed against its clock with no delay outside, as a Liberty arc is defined. Both sides keep
# the false paths, which the view leaves out as the block does, but not the delay bounds that ignore the
# clock latency, which no arc can hold. Both keep the 5% derates, which the top applies to the view as to any
# other cell, but derates on the block's own cells reach only the flat netlist.
# A false path that starts or ends at the block's own cells or pins (the capture mode's crossings) holds only
# on the flat netlist, since the view has no such object.
def commands(text):
    joined = re.sub(r"\\\n", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.startswith("#")]


def read_view(path):
    related = {}
    periods = {}
    pin = None
    kind = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
            found = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
            if found and pin:
                related.setdefault(pin, set()).add(found.group(1))
            found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
            if found:
                kind = found.group(1)
            found = re.match(r'\s*values\s*\(\s*"([-\d.]+)"\s*\)\s*;', line)
            if found and kind == "minimum_period" and pin:
                periods[pin] = max(float(found.group(1)), periods.get(pin, float("-inf")))
    return related, periods


def port_context(sdc_text, related):
    flat = []
    block = []
    delays = set()
    periods = {}
    uncertainty = {}
    for line in commands(sdc_text):
        word = line.split()[0]
        if word in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock\s+\[get_clocks\s+\{?([^}\]\s]+)\}?\]", line)
            ports = re.search(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]\s*$", line)
            if not clock or not ports:
                raise RuntimeError("port delay not understood: %s" % line)
            delays.add((word, clock.group(1), ports.group(1) or ports.group(2)))
        elif word == "create_clock":
            found = re.search(r"-name\s+(\S+).*-period\s+([\d.]+)", line)
            if not found:
                raise RuntimeError("clock not understood: %s" % line)
            periods[found.group(1)] = float(found.group(2))
            flat.append(line)
            block.append(line)
        elif word == "set_clock_uncertainty":
            found = re.match(r"set_clock_uncertainty\s+-setup\s+([\d.]+)\s+\{?(\S+?)\}?$", line)
            if found:
                uncertainty[found.group(2)] = float(found.group(1))
        elif word in ("set_propagated_clock", "set_case_analysis", "set_load"):
            flat.append(line)
            block.append(line)
        elif word == "set_false_path":
            flat.append(line)
            if not re.search(r"\[get_(cells|pins)\b", line):
                block.append(line)
        elif word == "set_timing_derate":
            flat.append(line)
            if "get_lib_cells" not in line:
                block.append(line)
        elif word not in ("current_design", "set_driving_cell", "set_max_transition",
                          "set_max_capacitance", "set_max_fanout", "set_max_delay", "set_min_delay"):
            raise RuntimeError("constraint not understood: %s" % line)
    # A port that the view times but the constraints give no delay (the resets) takes the view's clock.
    delayed = {port for _, _, port in delays}
    for port, names in related.items():
        if port not in delayed and port not in names:
            for clock in names & set(periods):
                delays.add(("set_input_delay", clock, port))
    # Every delay is added, because without -add_delay a port's second clock (scan_en in the capture mode)
    # would replace its first.
    clocks = {}
    for word, clock, port in sorted(delays):
        line = "%s 0 -clock [get_clocks {%s}] -add_delay [get_ports {%s}]" % (word, clock, port)
        flat.append(line)
        block.append(line)
        clocks[port] = min(periods[clock], clocks.get(port, periods[clock]))
    return "\n".join(flat) + "\n", "\n".join(block) + "\n", clocks, periods, uncertainty


def block_wrapper(netlist, top):
    with open(netlist) as handle:
        text = handle.read()
    module = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not module:
        raise RuntimeError("the netlist has no module %s" % top)
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;", module.group(2), re.M)
    names = [name for _, _, name in declarations]
    lines = ["module handoff_top (%s);" % ", ".join(names)]
    lines += ["    %s %s%s;" % (kind, width or "", name) for kind, width, name in declarations]
    lines.append("    %s u_block (%s);" % (top, ", ".join(".%s(%s)" % (name, name) for name in names)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def read_ports(lines, label):
    ports = {}
    for line in lines:
        found = re.match(r"PORT (\S+) (\w+) (\S+) (\S+)$", line)
        if found:
            name, direction, late, early = found.groups()
            ports[name] = (direction, number(late), number(early))
    if not ports:
        raise RuntimeError("session %s timed no port" % label)
    return ports


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return None if abs(value) > 1e20 else value


def check_arcs(check, flat, block, periods, label):
    kinds = {"input": ("setup", "hold"), "output": ("late output", "early output")}
    for direction, names in kinds.items():
        for index, kind in enumerate(names):
            gaps = []
            wrong = []
            timed = 0
            for name in sorted(flat):
                if flat[name][0] != direction or name not in periods:
                    continue
                ours = flat[name][1 + index]
                theirs = block.get(name, (None, None, None))[1 + index]
                if ours is None and theirs is None:
                    continue
                timed += 1
                if ours is None or theirs is None:
                    wrong.append("%s %s in the view, %s flat" % (name, fmt(theirs), fmt(ours)))
                    continue
                gap = theirs - ours
                gaps.append((gap, name))
                if gap > OPTIMISTIC_PS or gap < -PESSIMISTIC_SHARE * periods[name]:
                    wrong.append("%s %+.1f ps" % (name, gap))
            if wrong:
                detail = "%d of %d ports off, first %s" % (len(wrong), timed, wrong[:3])
            elif gaps:
                detail = "%d ports, view slack minus flat from %+.2f ps (%s) to %+.2f ps (%s)" % (
                    timed, min(gaps)[0], min(gaps)[1], max(gaps)[0], max(gaps)[1])
            else:
                detail = "no port timed"
            check.expect("%s %s arcs agree with flat timing" % (label, kind), gaps and not wrong, detail)


def check_periods(check, lines, view_periods, periods, uncertainty, label):
    flat = {}
    for line in lines:
        found = re.match(r"PERIOD (\S+) (\S+)$", line)
        if found:
            flat[found.group(1)] = float(found.group(2)) + uncertainty.get(found.group(1), 0.0)
    wrong = []
    details = []
    for clock in sorted(periods):
        if clock not in flat or clock not in view_periods:
            wrong.append("%s %s in the view, %s flat" % (clock, fmt(view_periods.get(clock)), fmt(flat.get(clock))))
            continue
        gap = flat[clock] - view_periods[clock]
        details.append("%s %.1f ps in the view, flat minus view %+.2f ps" % (clock, view_periods[clock], gap))
        if gap > OPTIMISTIC_PS or gap < -PESSIMISTIC_SHARE * periods[clock]:
            wrong.append("%s %.1f ps in the view, %.1f flat" % (clock, view_periods[clock], flat[clock]))
    check.expect("%s minimum periods agree with flat timing and setup uncertainty" % label, not wrong,
                 ", ".join(wrong) if wrong else ", ".join(details))


def fmt(value):
    return "untimed" if value is None else "%.1f" % value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--name", required=True, help="file name of the views")
    parser.add_argument("--block", help="block name of the views, by default the DEF's design")
    parser.add_argument("--def", dest="def_file", required=True, help="the revision's final DEF")
    parser.add_argument("--layout", required=True, help="command line that runs a layout-tool Tcl script")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", help="sed script applied to one view before the check")
    parser.add_argument("--patch-view", help="suffix of the view that the patch changes, such as .lef")
    parser.add_argument("--expect-failure", metavar="CHECK", help="pass only if this check fails")
    args = parser.parse_args()
    if bool(args.patch) != bool(args.patch_view):
        parser.error("--patch and --patch-view go together")

    check = Check()
    try:
        if os.path.isdir(args.work):
            shutil.rmtree(args.work)
        os.makedirs(args.work)
        views = {suffix: os.path.join(args.views, args.name + suffix) for suffix in
                 [".gds", ".lef", ".v"] + ["_%s.lib" % v[0] for v in VIEWS] + ["_%s.spef" % c for c in CORNERS]
                 + ["_%s.sdc" % m for m in MODES]}
        absent = [path for path in views.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
        check.expect("every view present", not absent, ", ".join(absent) if absent else "%d files" % len(views))
        if absent:
            raise ViewsMissing()
        if args.patch:
            patched = os.path.join(args.work, os.path.basename(views[args.patch_view]))
            with open(views[args.patch_view]) as source, open(patched, "w") as target:
                subprocess.run(["sed", "-f", args.patch], stdin=source, stdout=target, check=True)
            views[args.patch_view] = patched

        layout = read_def(args.def_file)
        block = args.block or layout["design"]
        abstract = read_lef(views[".lef"], layout["units"])
        check_names(check, view_names(views, abstract), gds_cells(views[".gds"]), block, layout)
        check_abstract(check, layout, abstract)

        linked = {}
        for _, mode, corner in VIEWS:
            label = "sdc_%s_%s" % (mode, corner)
            lines = run_session(args, label, {
                "CORNER": corner, "NETLIST": views[".v"], "TOP": block, "SDC_FILE": views["_%s.sdc" % mode]})
            linked[label] = unlinked_masters(lines)
            expect_quiet(check, "%s SDC reads on the netlist at %s" % (mode, corner), lines)

        wrapper = os.path.join(args.work, "handoff_top.v")
        with open(wrapper, "w") as handle:
            handle.write(block_wrapper(views[".v"], block))
        annotated = set()
        for label, mode, corner in VIEWS:
            name = label.replace("_", " ")
            with open(views["_%s.sdc" % mode]) as handle:
                sdc_text = handle.read()
            related, view_periods = read_view(views["_%s.lib" % label])
            flat_context, block_context, port_periods, periods, uncertainty = port_context(sdc_text, related)
            contexts = {}
            for side, text in (("flat", flat_context), ("block", block_context)):
                contexts[side] = os.path.join(args.work, "context_%s_%s.sdc" % (label, side))
                with open(contexts[side], "w") as handle:
                    handle.write(text)
            lines = run_session(args, "flat_" + label, {
                "CORNER": corner, "NETLIST": views[".v"], "TOP": block, "SPEF": views["_%s.spef" % corner],
                "SDC_FILE": contexts["flat"], "PORT_TIMING": "1"})
            linked["flat_" + label] = unlinked_masters(lines)
            if corner not in annotated:
                check_annotation(check, lines, corner)
                annotated.add(corner)
            expect_quiet(check, "%s port context reads on the netlist" % name, lines)
            flat_ports = read_ports(lines, "flat_" + label)
            flat_lines = lines
            lines = run_session(args, "block_" + label, {
                "CORNER": corner, "BLOCK_LIBERTY": views["_%s.lib" % label], "NETLIST": wrapper,
                "TOP": "handoff_top", "SDC_FILE": contexts["block"], "PORT_TIMING": "1"})
            linked["block_" + label] = unlinked_masters(lines)
            expect_quiet(check, "%s port context reads on the view" % name, lines)
            check_arcs(check, flat_ports, read_ports(lines, "block_" + label), port_periods, name)
            check_periods(check, flat_lines, view_periods, periods, uncertainty, name)
        check_linked(check, linked)
        print("INFO the clock pins' tree latency and pulse width arcs (%s) are not compared" %
              ", ".join(sorted(periods)))
    except ViewsMissing:
        print("INFO the other checks need every view and did not run")
    except (RuntimeError, OSError, ValueError, subprocess.CalledProcessError) as error:
        print("FAIL the check could not run: %s" % error)
        print("%d passed, %d failed" % (check.passed, check.failed + 1))
        return 1
    print("%d passed, %d failed" % (check.passed, check.failed))
    if args.expect_failure:
        if args.expect_failure in check.failures:
            print("the damaged view fails '%s' as it should" % args.expect_failure)
            return 0
        print("the damaged view does not fail '%s'" % args.expect_failure)
        return 1
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())

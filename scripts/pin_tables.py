#!/usr/bin/env python3
import argparse
import difflib
import re
import sys
import tomllib

EDGES = ("north", "west", "east", "south")
BLOCKS = ("outline", "pins", "supply", "bumps", "scan")
BUMP_GAP_UM = 5.0  # points of one bump lie closer than this along their strap


class DefError(Exception):
    pass


def micron(value, units):
    return "%.3f" % (value / units)


def thousands(value):
    return "{:,}".format(int(round(value)))


def spread(values, units):
    if len(values) == 1:
        return micron(values[0], units)
    return "%s to %s" % (micron(values[0], units), micron(values[-1], units))


# DEF READING
# Only the header, the rows and the PINS section are needed, so reading stops at END PINS. The routed DEF
# runs to more than a hundred megabytes.
def read_def(path):
    units = None
    die = None
    rows = []
    pin_text = []
    in_pins = False
    pins_declared = None
    with open(path) as handle:
        for line in handle:
            if in_pins:
                if line.startswith("END PINS"):
                    break
                pin_text.append(line)
                continue
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if match:
                die = tuple(int(value) for value in match.groups())
            match = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", line)
            if match:
                x, y, count, step = (int(value) for value in match.groups())
                rows.append((x, y, x + count * step))
            match = re.match(r"PINS\s+(\d+)\s*;", line)
            if match:
                pins_declared = int(match.group(1))
                in_pins = True
        else:
            if in_pins:
                raise DefError("%s: the PINS section has no END PINS" % path)
    if units is None or die is None:
        raise DefError("%s: no UNITS or DIEAREA line" % path)
    if pins_declared is None:
        raise DefError("%s: no PINS section" % path)
    if not rows:
        raise DefError("%s: no rows" % path)
    pins = [parse_pin(entry, path) for entry in "".join(pin_text).split(";") if entry.strip()]
    if len(pins) != pins_declared:
        raise DefError("%s: %d pins read, %d declared" % (path, len(pins), pins_declared))
    return {"units": units, "die": die, "rows": rows, "pins": pins}


def parse_pin(entry, path):
    match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", entry, re.S)
    if not match:
        raise DefError("%s: unreadable pin entry: %s" % (path, " ".join(entry.split())[:80]))
    name, rest = match.groups()
    use = re.search(r"\+\s+USE\s+(\w+)", rest)
    shapes = []
    for port in re.split(r"\+\s+PORT\b", rest)[1:] or [rest]:
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
        if not place:
            raise DefError("%s: pin %s is not placed" % (path, name))
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation != "N":
            raise DefError("%s: pin %s has orientation %s, which this script does not turn" % (path, name, orientation))
        for layer, xl, yl, xh, yh in re.findall(
                r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            shapes.append((layer, x + int(xl), y + int(yl), x + int(xh), y + int(yh)))
    if not shapes:
        raise DefError("%s: pin %s has no shape" % (path, name))
    return {"name": name, "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


# SCAN CHAINS
# One line a chain, "chain N length L" and then its cells in order, the lockup latch included.
def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) < 4 or words[0] != "chain" or words[2] != "length":
                raise DefError("%s:%d: not a chain line" % (path, number))
            index, length = int(words[1]), int(words[3])
            cells = words[4:]
            lockup = cells.index("scan_lockup") if "scan_lockup" in cells else None
            if len(cells) - (lockup is not None) != length:
                raise DefError("%s:%d: chain %d lists %d flops, not %d" % (path, number, index, len(cells), length))
            chains.append({"index": index, "length": length, "lockup": lockup})
    if not chains:
        raise DefError("%s: no chains" % path)
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        raise DefError("%s: chains are not numbered 0 to %d in order" % (path, len(chains) - 1))
    return chains


# RST TABLES
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        if not str(row[0]):
            raise DefError("a table row has an empty first cell")
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, underline):
    return [text, underline * len(text)]


def bit_ranges(bits):
    ranges = []
    for bit in sorted(bits, reverse=True):
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ",".join("%d:%d" % (high, low) if high != low else "%d" % high for high, low in ranges)


# PINS BY EDGE
def edge_of(shape, die, name, units):
    _, xl, yl, xh, yh = shape
    beyond = [(edge, overhang) for edge, overhang in (("west", die[0] - xl), ("east", xh - die[2]),
                                                      ("south", die[1] - yl), ("north", yh - die[3])) if overhang > 0]
    if beyond:
        raise DefError("pin %s reaches %s um beyond the die's %s edge" % (name, micron(beyond[0][1], units), beyond[0][0]))
    touched = [edge for edge, hit in (("west", xl == die[0]), ("east", xh == die[2]),
                                      ("south", yl == die[1]), ("north", yh == die[3])) if hit]
    if len(touched) != 1:
        raise DefError("pin %s touches %s of the die edges" % (name, ", ".join(touched) or "none"))
    return touched[0]


def signal_pins(design):
    found = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise DefError("signal pin %s has %d shapes, not one" % (pin["name"], len(pin["shapes"])))
        shape = pin["shapes"][0]
        edge = edge_of(shape, design["die"], pin["name"], design["units"])
        along = (shape[1] + shape[3]) / 2 if edge in ("north", "south") else (shape[2] + shape[4]) / 2
        found.append({"name": pin["name"], "edge": edge, "layer": shape[0], "along": along, "shape": shape})
    if not found:
        raise DefError("the DEF has no signal pins")
    return found


def pin_runs(pins):
    runs = []
    for pin in sorted(pins, key=lambda pin: (pin["along"], pin["name"])):
        match = re.match(r"(.+)\[(\d+)\]$", pin["name"])
        bus, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        if runs and bit is not None and runs[-1]["bus"] == bus and runs[-1]["bits"]:
            runs[-1]["pins"].append(pin)
            runs[-1]["bits"].append(bit)
        else:
            runs.append({"bus": bus, "bits": [] if bit is None else [bit], "pins": [pin]})
    return runs


def pin_blocks(design):
    units = design["units"]
    pins = signal_pins(design)
    lines = []

    shapes = {}
    for pin in pins:
        _, xl, yl, xh, yh = pin["shape"]
        key = (pin["layer"], xh - xl, yh - yl)
        entry = shapes.setdefault(key, {"edges": set(), "count": 0})
        entry["edges"].add(pin["edge"])
        entry["count"] += 1
    rows = []
    for (layer, width, height), entry in sorted(shapes.items()):
        edges = ", ".join(edge for edge in EDGES if edge in entry["edges"])
        rows.append([layer, edges, "%s x %s" % (micron(width, units), micron(height, units)), entry["count"]])
    lines += table(["layer", "edges", "shape, x by y (um)", "pins"], rows)

    for edge in EDGES:
        lines += [""] + heading("%s edge" % edge.capitalize(), "~")
        on_edge = [pin for pin in pins if pin["edge"] == edge]
        if not on_edge:
            lines += ["", "No pins."]
            continue
        rows = []
        for run in pin_runs(on_edge):
            name = "``%s[%s]``" % (run["bus"], bit_ranges(run["bits"])) if run["bits"] else "``%s``" % run["bus"]
            layers = ", ".join(sorted({pin["layer"] for pin in run["pins"]}))
            first, last = run["pins"][0]["along"], run["pins"][-1]["along"]
            position = spread([first] if first == last else [first, last], units)
            rows.append([name, len(run["pins"]), layers, position])
        lines += [""] + table(["pins", "count", "layers", "position (um)"], rows)
    return lines


def outline_block(design):
    units = design["units"]
    xl, yl, xh, yh = design["die"]
    levels = sorted({row[1] for row in design["rows"]})
    steps = [upper - lower for lower, upper in zip(levels, levels[1:])]
    if not steps:
        raise DefError("the DEF has one row level only, so the row height is unknown")
    core = (min(row[0] for row in design["rows"]), levels[0], max(row[2] for row in design["rows"]), levels[-1] + min(steps))
    rows = []
    for name, box in (("die", (xl, yl, xh, yh)), ("core", core)):
        width, height = box[2] - box[0], box[3] - box[1]
        rows.append([name, "%s, %s" % (micron(box[0], units), micron(box[1], units)),
                     "%s, %s" % (micron(box[2], units), micron(box[3], units)),
                     "%s x %s" % (micron(width, units), micron(height, units)),
                     thousands(width * height / units / units)])
    return table(["area", "lower left (um)", "upper right (um)", "size (um)", "um2"], rows)


def supply_block(design):
    units = design["units"]
    rows = []
    for pin in design["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            straps = [shape for shape in pin["shapes"] if shape[0] == layer]
            vertical = all(shape[4] - shape[2] > shape[3] - shape[1] for shape in straps)
            if not vertical and not all(shape[3] - shape[1] > shape[4] - shape[2] for shape in straps):
                raise DefError("supply pin %s mixes vertical and horizontal shapes on %s" % (pin["name"], layer))
            across = (1, 3) if vertical else (2, 4)
            along = (2, 4) if vertical else (1, 3)
            centres = sorted((shape[across[0]] + shape[across[1]]) / 2 for shape in straps)
            widths = sorted({shape[across[1]] - shape[across[0]] for shape in straps})
            pitches = sorted({upper - lower for lower, upper in zip(centres, centres[1:])})
            span_low = min(shape[along[0]] for shape in straps)
            span_high = max(shape[along[1]] for shape in straps)
            rows.append(["``%s``" % pin["name"], layer, "vertical" if vertical else "horizontal", len(straps),
                         spread(widths, units), spread(pitches, units) if pitches else "single",
                         spread(centres, units), spread([span_low, span_high], units)])
    if not rows:
        raise DefError("the DEF has no supply pins")
    return table(["rail", "layer", "direction", "straps", "width (um)", "pitch (um)", "centres (um)", "extent (um)"], rows)


# ASSUMED BUMPS
# The sign-off feeds each rail at fixed points on its top straps. Points in a line along one strap form one bump.
def read_bumps(path):
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    sources = settings.get("power", {}).get("sources", {})
    if not sources:
        raise DefError("%s: no [power] sources" % path)
    bumps = {}
    for rail, points in sources.items():
        columns = {}
        for point in points:
            if len(point) != 3:
                raise DefError("%s: source %r of %s is not [layer, x, y]" % (path, point, rail))
            layer, x, y = point
            columns.setdefault((layer, float(x)), []).append(float(y))
        found = []
        for (layer, x), heights in sorted(columns.items()):
            heights.sort()
            runs = [[heights[0]]]
            for y in heights[1:]:
                if y - runs[-1][-1] < BUMP_GAP_UM:
                    runs[-1].append(y)
                else:
                    runs.append([y])
            found += [(layer, x, run[0], run[-1], len(run)) for run in runs]
        bumps[rail] = found
    return bumps


def bump_block(bumps):
    rows = []
    for rail, found in bumps.items():
        layers = sorted({bump[0] for bump in found})
        columns = sorted({bump[1] for bump in found})
        spans = sorted({bump[2:] for bump in found})
        grid = len(layers) == 1 and len(found) == len(columns) * len(spans) and \
            {(bump[1],) + bump[2:] for bump in found} == {(x,) + span for x in columns for span in spans}
        if grid:
            rows.append(["``%s``" % rail, layers[0], ", ".join("%.2f" % x for x in columns),
                         ", ".join("%.2f to %.2f" % span[:2] for span in spans),
                         ", ".join(str(count) for count in sorted({span[2] for span in spans}))])
        else:
            for layer, x, low, high, count in found:
                rows.append(["``%s``" % rail, layer, "%.2f" % x, "%.2f to %.2f" % (low, high), count])
    return table(["rail", "layer", "columns, x (um)", "rows, y (um)", "points a bump"], rows)


def scan_block(chains):
    rows = []
    groups = []
    for chain in chains:
        last = groups[-1] if groups else None
        if last and chain["lockup"] is None and last[-1]["lockup"] is None and last[-1]["length"] == chain["length"]:
            last.append(chain)
        else:
            groups.append([chain])
    for group in groups:
        first, last = group[0]["index"], group[-1]["index"]
        if first == last:
            names = ("%d" % first, "``scan_in[%d]``" % first, "``scan_out[%d]``" % first)
        else:
            names = ("%d to %d" % (first, last), "``scan_in[%d:%d]``" % (last, first), "``scan_out[%d:%d]``" % (last, first))
        chain = group[0]
        if chain["lockup"] is None:
            clocks = "clk_dec"
        else:
            clocks = "clk_reg (%d), ``scan_lockup``, clk_dec (%d)" % (chain["lockup"], chain["length"] - chain["lockup"])
        rows.append(list(names) + [chain["length"], clocks])
    return table(["chains", "input", "output", "flops", "clocks along the chain"], rows)


# GENERATED BLOCKS
# Each block stands between two comment lines in the document, so that it can be found and compared there. A
# revision other than the base names itself in its markers, so that its blocks stand apart from the base's.
# A block that cannot be generated leaves the others, and the run fails.
def begin_marker(name):
    return ".. begin pin_tables.py %s" % name


def end_marker(name):
    return ".. end pin_tables.py %s" % name


def generate(design, chains, bumps, revision):
    builders = {"outline": lambda: outline_block(design), "pins": lambda: pin_blocks(design),
                "supply": lambda: supply_block(design)}
    if bumps is not None:
        builders["bumps"] = lambda: bump_block(bumps)
    if chains is not None:
        builders["scan"] = lambda: scan_block(chains)
    blocks = {}
    errors = {}
    for name, build in builders.items():
        label = "%s %s" % (revision, name) if revision else name
        try:
            blocks[name] = [begin_marker(label), ""] + build() + ["", end_marker(label)]
        except DefError as error:
            errors[name] = "PIN TABLES %s block cannot be generated: %s" % (label, error)
    return blocks, errors


def extract(lines, label):
    try:
        start = lines.index(begin_marker(label))
        end = lines.index(end_marker(label), start)
    except ValueError:
        return None
    return lines[start:end + 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--power", metavar="SIGNOFF_TOML")
    parser.add_argument("--check", metavar="DOCUMENT")
    parser.add_argument("--update", metavar="DOCUMENT")
    parser.add_argument("--revision", help="revision that the blocks' markers name, none for the base")
    args = parser.parse_args()
    label = {name: "%s %s" % (args.revision, name) if args.revision else name for name in BLOCKS}

    try:
        design = read_def(args.def_path)
        chains = read_chains(args.chains) if args.chains else None
        bumps = read_bumps(args.power) if args.power else None
        blocks, errors = generate(design, chains, bumps, args.revision)
        document = open(args.check or args.update).read().splitlines() if args.check or args.update else None
    except (DefError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print("PIN TABLES cannot be generated: %s" % error)
        return 1

    # Each block replaces its old text in place, so the prose around it stays as written.
    if args.update:
        for name, lines in blocks.items():
            written = extract(document, label[name])
            if written is None:
                print("PIN TABLES %s block missing from %s" % (label[name], args.update))
                return 1
            start = document.index(written[0])
            document[start:start + len(written)] = lines
        with open(args.update, "w") as handle:
            handle.write("\n".join(document) + "\n")
        print("PIN TABLES written into %s: %s" % (args.update, ", ".join(label[name] for name in BLOCKS if name in blocks)))
        for message in errors.values():
            print(message)
        return 1 if errors else 0

    if not args.check:
        for name in BLOCKS:
            if name in blocks:
                print("\n".join(blocks[name]))
                print()
        for message in errors.values():
            print(message)
        return 1 if errors else 0

    differ = []
    for name in BLOCKS:
        written = extract(document, label[name])
        if name in errors:
            print(errors[name])
            differ.append(label[name])
            continue
        if name not in blocks:
            if written is not None:
                print("PIN TABLES %s has a %s block, and no input for it was given" % (args.check, label[name]))
                differ.append(label[name])
            continue
        if written is None:
            print("PIN TABLES %s block missing from %s" % (label[name], args.check))
            differ.append(label[name])
        elif written != blocks[name]:
            sys.stdout.writelines(difflib.unified_diff(
                [line + "\n" for line in written], [line + "\n" for line in blocks[name]],
                "%s (%s)" % (args.check, label[name]), "%s (%s)" % (args.def_path, label[name])))
            differ.append(label[name])
    if differ:
        print("PIN TABLES differ from %s: %s" % (args.check, ", ".join(differ)))
        return 1
    print("PIN TABLES match %s: %s" % (args.check, ", ".join(label[name] for name in BLOCKS if name in blocks)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

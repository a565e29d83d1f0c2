"""Count the places where another net's wire or via runs beside a wire of a net with a non-default rule, on the
same layer and closer than the rule's spacing there."""

import argparse
import collections
import re
import sys

from route_changes import InputError, ORIENTATIONS, plain_name, read_net
from spef_compare import read_widths

GRID_UM = 2.0


def lef_tokens(path):
    with open(path) as handle:
        text = handle.read()
    return [token for token in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+', text) if token[0] not in '"#']


def read_lef_vias(path, units):
    """Metal rectangles in DEF units of each fixed via of a technology LEF, by via and layer."""
    tokens = lef_tokens(path)
    vias = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "VIA" or index + 1 >= len(tokens):
            index += 1
            continue
        name = tokens[index + 1]
        index += 2
        shapes = collections.defaultdict(list)
        layer = None
        while index < len(tokens) and tokens[index:index + 2] != ["END", name]:
            if tokens[index] == "LAYER":
                layer = tokens[index + 1]
                index += 2
            elif tokens[index] == "RECT":
                if layer is None:
                    raise InputError(f"{path}: via {name} has a RECT before any LAYER")
                try:
                    values = [round(float(value) * units) for value in tokens[index + 1:index + 5]]
                except ValueError:
                    raise InputError(f"{path}: unread RECT in via {name}") from None
                shapes[layer].append(tuple(values))
                index += 5
            else:
                index += 1
        if index >= len(tokens):
            raise InputError(f"{path}: via {name} does not end")
        index += 2
        vias[name] = dict(shapes)
    if not vias:
        raise InputError(f"{path}: no VIA definitions")
    return vias


def generated_via(words, where):
    """Metal rectangles of a DEF via made from a via rule (cut size, spacing, enclosures, rows and columns)."""
    options = {}
    index = 0
    while index < len(words):
        if words[index] != "+":
            raise InputError(f"{where}: unexpected '{words[index]}'")
        key = words[index + 1]
        count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2}.get(key)
        if count is None:
            raise InputError(f"{where}: via option '+ {key}' is not read")
        options[key] = words[index + 2:index + 2 + count]
        index += 2 + count
    try:
        cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
        space_x, space_y = (int(value) for value in options["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
        rows, columns = (int(value) for value in options.get("ROWCOL", ("1", "1")))
        bottom, _, top = options["LAYERS"]
    except (KeyError, ValueError):
        raise InputError(f"{where}: incomplete generated via") from None
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    return {bottom: [(round(-half_x - bottom_x), round(-half_y - bottom_y), round(half_x + bottom_x), round(half_y + bottom_y))],
            top: [(round(-half_x - top_x), round(-half_y - top_y), round(half_x + top_x), round(half_y + top_y))]}


def fixed_via(words, where):
    shapes = collections.defaultdict(list)
    index = 0
    while index < len(words):
        if words[index:index + 2] == ["+", "RECT"] and words[index + 3:index + 8:4] == ["(", "("]:
            values = (words[index + 4], words[index + 5], words[index + 8], words[index + 9])
            x1, y1, x2, y2 = (int(value) for value in values)
            shapes[words[index + 2]].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            index += 11
        elif words[index:index + 2] == ["+", "MASK"]:
            index += 3
        else:
            raise InputError(f"{where}: unread via shape at '{' '.join(words[index:index + 3])}'")
    return dict(shapes)


def read_def(path):
    """Units, non-default rules (name to layer to width and spacing), DEF vias and the rule and wiring
    statements of every net."""
    units = None
    rules = {}
    vias = {}
    nets = {}
    declared = None
    with open(path) as handle:
        lines = iter(enumerate(handle, 1))
        for number, line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["NONDEFAULTRULES"]:
                statement = []
                for number, line in lines:
                    words = line.split()
                    if words[:2] == ["END", "NONDEFAULTRULES"]:
                        break
                    statement.extend(words)
                    if statement and statement[-1] == ";":
                        name, layers = read_rule(statement, f"{path}:{number}")
                        rules[name] = layers
                        statement = []
            elif words[:1] == ["VIAS"]:
                statement = []
                for number, line in lines:
                    words = line.split()
                    if words[:2] == ["END", "VIAS"]:
                        break
                    statement.extend(words)
                    if statement and statement[-1] == ";":
                        where = f"{path}:{number}"
                        if statement[0] != "-":
                            raise InputError(f"{where}: unread via statement")
                        body = statement[2:-1]
                        if body[:2] == ["+", "VIARULE"]:
                            vias[statement[1]] = generated_via(body, where)
                        else:
                            vias[statement[1]] = fixed_via(body, where)
                        statement = []
            elif words[:1] == ["NETS"]:
                declared = int(words[1])
                break
        if units is None or declared is None:
            raise InputError(f"{path}: no UNITS or no NETS section")

        statement = []
        count = 0
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if not statement and words[:2] == ["END", "NETS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            where = f"{path}:{number}"
            rule = None
            for index in range(len(statement) - 2):
                if statement[index] == "+" and statement[index + 1] == "NONDEFAULTRULE":
                    rule = statement[index + 2]
            try:
                name, wiring = read_net(statement, where)
            except (IndexError, ValueError):
                raise InputError(f"{where}: unread net statement beginning '{' '.join(statement[:4])}'") from None
            if rule is not None and rule not in rules:
                raise InputError(f"{where}: net {name} names rule {rule}, which the DEF does not define")
            count += 1
            nets[plain_name(name)] = (rule, wiring)
            statement = []
        else:
            raise InputError(f"{path}: NETS section does not end")
    if count != declared:
        raise InputError(f"{path}: {count} nets read, {declared} declared")
    return units, rules, vias, nets


def read_rule(words, where):
    if words[0] != "-":
        raise InputError(f"{where}: unread non-default rule")
    name = words[1]
    layers = {}
    index = 2
    while words[index] != ";":
        if words[index] != "+":
            raise InputError(f"{where}: rule {name}: unexpected '{words[index]}'")
        option = words[index + 1]
        if option == "LAYER":
            layer = words[index + 2]
            index += 3
            width = spacing = None
            while words[index] in ("WIDTH", "SPACING", "DIAGWIDTH", "WIREEXT"):
                if words[index] == "WIDTH":
                    width = int(words[index + 1])
                elif words[index] == "SPACING":
                    spacing = int(words[index + 1])
                index += 2
            layers[layer] = (width, spacing)
        elif option in ("VIA", "VIARULE", "MINCUTS", "PROPERTY"):
            index += 2
            while words[index] not in ("+", ";"):
                index += 1
        elif option in ("HARDSPACING",):
            index += 2
        else:
            raise InputError(f"{where}: rule {name}: option '+ {option}' is not read")
    return name, layers


def shapes_of(wiring, rule, rules, widths, vias, where):
    """Rectangles of one net as (layer, x1, y1, x2, y2, ruled), ruled when a wire follows the net's rule."""
    shapes = []
    for statement in wiring:
        words = statement.split()
        if words[0].startswith("SHIELD"):
            continue
        layer = words[1]
        if layer not in widths:
            raise InputError(f"{where}: wiring on {layer}, which is not a routing layer of the LEF")
        index = 2
        statement_rule = rule
        if index < len(words) and words[index] == "TAPER":
            statement_rule = None
            index += 1
        elif index < len(words) and words[index] == "TAPERRULE":
            statement_rule = words[index + 1]
            index += 2
        width = widths[layer]
        if statement_rule is not None:
            if statement_rule not in rules:
                raise InputError(f"{where}: unknown rule {statement_rule}")
            width = rules[statement_rule].get(layer, (None, None))[0] or width
        half = width // 2
        ruled = statement_rule == rule and rule is not None
        last = None
        while index < len(words):
            word = words[index]
            if word == "MASK":
                index += 2
            elif word == "(":
                close = words.index(")", index)
                values = [int(value) for value in words[index + 1:close]]
                point = (values[0], values[1], values[2] if len(values) == 3 else None)
                if last is not None and point[:2] != last[:2]:
                    shapes.append((layer,) + segment(last, point, half, where) + (ruled,))
                last = point
                index = close + 1
            elif word == "VIRTUAL":
                last = (int(words[index + 2]), int(words[index + 3]), None)
                index += 5
            elif word == "RECT":
                left, bottom, right, top = (int(value) for value in words[index + 2:index + 6])
                shapes.append((layer, last[0] + left, last[1] + bottom, last[0] + right, last[1] + top, False))
                index += 7
            else:
                if word not in vias:
                    raise InputError(f"{where}: via {word} is defined neither in the DEF nor in the LEF")
                orientation = "N"
                index += 1
                if index < len(words) and words[index] in ORIENTATIONS:
                    orientation = words[index]
                    index += 1
                if orientation != "N":
                    raise InputError(f"{where}: via {word} with orientation {orientation} is not read")
                for via_layer, rects in vias[word].items():
                    if via_layer in widths:
                        for x1, y1, x2, y2 in rects:
                            shapes.append((via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2, False))
    return shapes


def segment(start, end, half, where):
    (x1, y1, extension1), (x2, y2, extension2) = start, end
    if x1 != x2 and y1 != y2:
        raise InputError(f"{where}: diagonal wire ( {x1} {y1} ) ( {x2} {y2} )")
    extension1 = half if extension1 is None else extension1
    extension2 = half if extension2 is None else extension2
    if (x1, y1) > (x2, y2):
        (x1, y1, extension1), (x2, y2, extension2) = (x2, y2, extension2), (x1, y1, extension1)
    if y1 == y2:
        return (x1 - extension1, y1 - half, x2 + extension2, y2 + half)
    return (x1 - half, y1 - extension1, x2 + half, y2 + extension2)


def read_routed(paths):
    """Net names of the routed-net lists, the second word of every line that is not a comment."""
    names = set()
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) < 2:
                    raise InputError(f"{path}:{number}: line without a net")
                names.add(plain_name(words[1]))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the layers and fixed vias")
    parser.add_argument("--routed", action="append", default=[],
                        help="a routed-net list, repeatable; with lists, only held ruled nets against routed nets")
    parser.add_argument("--report", help="every place, one a line")
    args = parser.parse_args()

    try:
        routed = read_routed(args.routed) if args.routed else None
        units, rules, vias, nets = read_def(args.def_file)
        layers, widths_um = read_widths(args.tech_lef)
        widths = {layer: round(width * units) for layer, width in widths_um.items()}
        for name, shapes in read_lef_vias(args.tech_lef, units).items():
            vias.setdefault(name, shapes)

        # RULED WIRES
        # Taper wires and wires of another rule keep the default spacing, so they are left out.
        cell = round(GRID_UM * units)
        grid = collections.defaultdict(list)
        ruled_nets = 0
        ruled_wires = 0
        for key, (rule, wiring) in nets.items():
            if rule is None or (routed is not None and key in routed):
                continue
            ruled_nets += 1
            for layer, x1, y1, x2, y2, ruled in shapes_of(wiring, rule, rules, widths, vias, f"net {key}"):
                spacing = rules[rule].get(layer, (None, None))[1]
                if not ruled or not spacing:
                    continue
                ruled_wires += 1
                wire = (key, layer, x1, y1, x2, y2, spacing)
                for gx in range((x1 - spacing) // cell, (x2 + spacing) // cell + 1):
                    for gy in range((y1 - spacing) // cell, (y2 + spacing) // cell + 1):
                        grid[(layer, gx, gy)].append(wire)

        if not ruled_wires:
            raise InputError(f"{args.def_file}: no held net has a wire with a spacing rule of its own")

        # NEIGHBOURS
        runs = collections.defaultdict(list)
        gaps = {}
        others = 0
        for key, (rule, wiring) in nets.items():
            if routed is not None and key not in routed:
                continue
            others += 1
            for layer, x1, y1, x2, y2, _ in shapes_of(wiring, rule, rules, widths, vias, f"net {key}"):
                seen = set()
                for gx in range(x1 // cell, x2 // cell + 1):
                    for gy in range(y1 // cell, y2 // cell + 1):
                        for wire in grid.get((layer, gx, gy), ()):
                            owner, _, wx1, wy1, wx2, wy2, spacing = wire
                            if owner == key or wire in seen:
                                continue
                            seen.add(wire)
                            overlap_x = min(x2, wx2) - max(x1, wx1)
                            overlap_y = min(y2, wy2) - max(y1, wy1)
                            if overlap_x > 0 and overlap_y > 0:
                                gap, run, along = 0, max(overlap_x, overlap_y), "x" if overlap_x >= overlap_y else "y"
                            elif overlap_x > 0:
                                gap, run, along = -overlap_y, overlap_x, "x"
                            elif overlap_y > 0:
                                gap, run, along = -overlap_x, overlap_y, "y"
                            else:
                                continue
                            if gap >= spacing:
                                continue
                            place = (owner, key, layer)
                            start = max(x1, wx1) if along == "x" else max(y1, wy1)
                            runs[place].append((along, start, start + run))
                            gaps[place] = min(gaps.get(place, gap), gap)
    except (InputError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"NDR SPACING FAIL {error}")
        return 1

    # PLACES
    # The length of a place is the union of its runs along each direction.
    rows = []
    for place, intervals in runs.items():
        length = 0
        for along in ("x", "y"):
            merged_end = None
            for start, end in sorted((start, end) for direction, start, end in intervals if direction == along):
                if merged_end is None or start > merged_end:
                    length += end - start
                    merged_end = end
                elif end > merged_end:
                    length += end - merged_end
                    merged_end = end
        owner, key, layer = place
        rows.append((owner, key, layer, length / units, gaps[place] / units, nets[owner][0]))
    rows.sort(key=lambda row: (-row[3], row[:3]))

    scope = "held ruled nets against routed nets" if routed is not None else "ruled nets against every net"
    print(f"NDR SPACING {scope}: {ruled_nets} ruled nets, {ruled_wires} ruled wires, {others} nets compared")
    for owner, key, layer, length, gap, rule in rows[:20]:
        spacing = rules[rule][layer][1] / units
        print(f"NDR SPACING place {owner} ({rule}) beside {key} on {layer}: {length:.3f} um at {gap:.3f} um,"
              f" rule {spacing:.3f} um")
    if len(rows) > 20:
        print(f"NDR SPACING {len(rows) - 20} more places")
    if args.report:
        with open(args.report, "w") as report:
            report.write("# ruled_net rule other_net layer length_um gap_um\n")
            for owner, key, layer, length, gap, rule in rows:
                report.write(f"{owner} {rule} {key} {layer} {length:.3f} {gap:.3f}\n")
    if rows:
        print(f"NDR SPACING FAIL {len(rows)} places, {sum(row[3] for row in rows):.3f} um in all")
        return 1
    print("NDR SPACING PASS 0 places")
    return 0


if __name__ == "__main__":
    sys.exit(main())

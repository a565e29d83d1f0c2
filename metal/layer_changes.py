"""Wiring of each routing and cut layer that differs between the start DEF of a metal-only ECO and its result."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from route_changes import InputError, read_wiring  # noqa: E402

POINT = re.compile(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \)")
CUT = re.compile(r"^VIA(\d)(\d)")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def layers_of(statement):
    """Layers of one wiring statement: its metal for a wire or patch, the cut layer of its via."""
    words = statement.split()
    metal = words[1]
    layers = set()
    if len(POINT.findall(statement)) > 1 or "RECT" in words:
        layers.add(metal)
    for word in words[2:]:
        if word.startswith("VIA") or (word[0].isalpha() and word not in ORIENTATIONS
                                       and word not in ("RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE")):
            match = CUT.match(word)
            layers.add(f"V{match.group(1)}" if match else f"{metal}_via_{word}")
    return layers or {metal}


def length(statement):
    points = [(int(x), int(y)) for x, y in POINT.findall(statement)]
    return sum(abs(x2 - x1) + abs(y2 - y1) for (x1, y1), (x2, y2) in zip(points, points[1:]))


def layer_key(layer):
    match = re.match(r"([MV])(\d+)$", layer)
    if match:
        return (int(match.group(2)), match.group(1) == "V", layer)
    return (100, True, layer)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the shipped layout")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--units", type=int, default=1000, help="DEF units per micron")
    args = parser.parse_args()

    try:
        start = read_wiring(args.start)
        final = read_wiring(args.final)
    except (InputError, OSError) as error:
        print(f"LAYERS FAIL {error}")
        return 1

    nets = collections.defaultdict(set)
    gone = collections.Counter()
    added = collections.Counter()
    start_length = collections.Counter()
    final_length = collections.Counter()
    for key in set(start) | set(final):
        before = collections.Counter(start[key][1] if key in start else ())
        after = collections.Counter(final[key][1] if key in final else ())
        for statement, count in before.items():
            start_length[statement.split()[1]] += count * length(statement)
        for statement, count in after.items():
            final_length[statement.split()[1]] += count * length(statement)
        if before == after:
            continue
        for statement, count in (before - after).items():
            for layer in layers_of(statement):
                gone[layer] += count
                nets[layer].add(key)
        for statement, count in (after - before).items():
            for layer in layers_of(statement):
                added[layer] += count
                nets[layer].add(key)

    changed = sorted(nets, key=layer_key)
    print("layers with changed wiring: " + (" ".join(changed) if changed else "none"))
    print(f"{'layer':<8} {'nets':>6} {'gone':>6} {'added':>6} {'start um':>12} {'final um':>12}")
    for layer in changed:
        if layer.startswith("M"):
            lengths = f"{start_length[layer] / args.units:>12.1f} {final_length[layer] / args.units:>12.1f}"
        else:
            lengths = f"{'-':>12} {'-':>12}"
        print(f"{layer:<8} {len(nets[layer]):>6} {gone[layer]:>6} {added[layer]:>6} {lengths}")
    used = set(start_length) | set(final_length) | {f"V{number}" for number in range(1, 9)}
    unchanged = [layer for layer in sorted(used, key=layer_key) if layer not in nets]
    print("layers unchanged: " + (" ".join(unchanged) if unchanged else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())

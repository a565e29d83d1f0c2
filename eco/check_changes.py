"""Count the cells that an ECO added, removed, moved or changed against its start DEF."""

import argparse
import sys

FILL_PREFIXES = ("FILLER",)
TAP_PREFIXES = ("TAPCELL",)


def read_components(path):
    """Name to (master, status, x, y, orientation) for every component of a DEF."""
    components = {}
    with open(path) as handle:
        inside = False
        statement = []
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if not statement or statement[-1] != ";":
                continue
            if statement[0] != "-":
                raise SystemExit(f"{path}: unread component statement: {' '.join(statement)}")
            name, master = statement[1], statement[2]
            place = None
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                    place = (word, int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
            if place is None:
                raise SystemExit(f"{path}: component {name} is not placed")
            components[name] = (master, *place)
            statement = []
    if not components:
        raise SystemExit(f"{path}: no components")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--eco", required=True, help="the ECO's final DEF")
    parser.add_argument("--limit", type=float, help="largest share of changed cells, percent; none to report only")
    args = parser.parse_args()

    base = read_components(args.base)
    eco = read_components(args.eco)

    # CELLS THAT COUNT
    # Fill is removed and placed again by every ECO, so it never counts. Taps and macros are fixed and must
    # stand where they stood.
    def vt_twin(master):
        return master.rsplit("_ASAP7_75t_", 1)[0]

    def counted(master):
        return not master.startswith(FILL_PREFIXES + TAP_PREFIXES)

    faults = []
    for name, (master, status, x, y, orientation) in base.items():
        if status == "FIXED" and eco.get(name) != base[name]:
            faults.append(f"fixed cell {name} ({master}) changed")

    cells = [name for name, item in base.items() if counted(item[0]) and item[1] != "FIXED"]
    added = [name for name, item in eco.items() if name not in base and counted(item[0])]
    removed = [name for name in cells if name not in eco]
    moved = [name for name in cells if name in eco and base[name][2:] != eco[name][2:]]
    resized = [name for name in cells if name in eco and base[name][0] != eco[name][0]]
    in_place = [name for name in resized if base[name][2:] == eco[name][2:]]
    swapped = [name for name in in_place if vt_twin(base[name][0]) == vt_twin(eco[name][0])]
    share = 100.0 * (len(added) + len(removed) + len(moved)) / len(cells)

    # REPORT
    print(f"{'cells':<24} {'count':>8}")
    print(f"{'base cells':<24} {len(cells):>8}")
    print(f"{'added':<24} {len(added):>8}")
    print(f"{'removed':<24} {len(removed):>8}")
    print(f"{'moved':<24} {len(moved):>8}")
    print(f"{'resized in place':<24} {len(in_place) - len(swapped):>8}")
    print(f"{'other Vt in place':<24} {len(swapped):>8}")
    bound = f" (under {args.limit:g}%)" if args.limit is not None else ""
    print(f"CHANGES {len(added) + len(removed) + len(moved)} of {len(cells)} cells added, removed or moved, "
          f"{share:.2f}%{bound}")
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if faults:
        print(f"CHANGES FAIL {len(faults)} fixed cells changed")
        return 1
    if args.limit is not None and share >= args.limit:
        print(f"CHANGES FAIL {share:.2f}% is not under {args.limit:g}%")
        return 1
    print("CHANGES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

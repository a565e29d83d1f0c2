#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# TARGETS
SLVT_SHARE_MAX = 0.28
STARTING_UTILISATION = 0.46
STARTING_TOLERANCE = 0.01
FINAL_UTILISATION_MAX = 0.65

PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes.setdefault(macro, (float(width), float(height)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not components:
        raise SystemExit(f"FAIL {path}: no UNITS or COMPONENTS section")
    units = float(units.group(1))
    rows = []
    for x, y, count, step in re.findall(
            r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        rows.append((float(x) / units, float(y) / units, int(count) * float(step) / units))
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(2), re.M)
    if len(masters) != int(components.group(1)):
        raise SystemExit(f"FAIL {path}: {len(masters)} components read, {components.group(1)} declared")
    return rows, masters


def read_netlist_masters(path, known):
    masters = []
    for line in open(path):
        match = re.match(r"\s*(\w+)\s+\\?\S+\s*\($", line.rstrip())
        if match and match.group(1) in known:
            masters.append(match.group(1))
    return masters


def spare_masters(path):
    text = open(path).read()
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    return re.findall(r"^\s*-\s+spare_\d+_\w+\s+(\S+)", components.group(1), re.M)


def core_area(rows, sizes):
    if not rows:
        raise SystemExit("FAIL the DEF has no rows")
    row_height = sizes.get("TAPCELL_ASAP7_75t_L", (0.0, 0.27))[1]
    left = min(r[0] for r in rows)
    right = max(r[0] + r[2] for r in rows)
    bottom = min(r[1] for r in rows)
    top = max(r[1] for r in rows) + row_height
    return (right - left) * (top - bottom)


def check_vt(args):
    _, masters = read_def(args.def_file)
    cells = [m for m in masters if "_ASAP7_" in m and not m.startswith(PHYSICAL_ONLY)]
    if not cells:
        print("FAIL vt: no standard cells found")
        return 1
    flavours = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}
    counts = dict.fromkeys(flavours.values(), 0)
    for master in cells:
        suffix = master[master.rindex("_75t") + 4:]
        if suffix not in flavours:
            print(f"FAIL vt: no threshold voltage known for {master}")
            return 1
        counts[flavours[suffix]] += 1
    print("cells by threshold voltage: " + ", ".join(
        f"{name} {count} ({count / len(cells) * 100:.1f}%)" for name, count in counts.items()))
    spares = spare_masters(args.def_file)
    if spares:
        spare_flavours = Counter(flavours.get(m[m.rindex("_75t") + 4:], "unknown") for m in spares)
        print(f"spare and tie cells: {len(spares)}, " + ", ".join(f"{n} {c}" for n, c in sorted(spare_flavours.items())))
    slvt = counts["SLVT"]
    share = slvt / len(cells)
    verdict = "PASS" if share <= SLVT_SHARE_MAX else "FAIL"
    print(f"{verdict} vt: {slvt} SLVT of {len(cells)} cells, {share * 100:.1f}% (at most {SLVT_SHARE_MAX * 100:.0f}%)")
    return 0 if verdict == "PASS" else 1


def check_utilisation(args):
    sizes = read_lef_sizes(args.lef)
    rows, masters = read_def(args.def_file)
    unknown = sorted({m for m in masters if m not in sizes})
    if unknown:
        print(f"FAIL utilisation: no LEF size for {' '.join(unknown[:5])}")
        return 1
    core = core_area(rows, sizes)

    def area(names, macros):
        return sum(sizes[m][0] * sizes[m][1] for m in names
                   if m.startswith("fake") == macros and not m.startswith(("FILLER", "DECAP")))

    final_cells = area(masters, False)
    macros = area(masters, True)
    final = (final_cells + macros) / core

    synthesized = read_netlist_masters(args.synth, sizes)
    if not synthesized:
        print(f"FAIL utilisation: no cells read from {args.synth}")
        return 1
    # The floorplan sizes the core before the taps exist, so the start counts the netlist alone. Spare cells are
    # placed after the floorplan, and a second starting figure counts them too.
    start = (area(synthesized, False) + area(synthesized, True)) / core
    spares = spare_masters(args.def_file)
    spare_area = area(spares, False)

    failures = []
    if abs(start - args.start) > args.start_tolerance:
        failures.append(f"starting {start * 100:.1f}% is not {args.start * 100:g}%")
    if final > args.final_max:
        failures.append(f"final {final * 100:.1f}% over {args.final_max * 100:g}%")
    verdict = "FAIL" if failures else "PASS"
    spare_text = ""
    if spares:
        spare_text = (f", start with spares {(start + spare_area / core) * 100:.1f}% ({len(spares)} spare and tie cells "
                      f"{spare_area:.0f} um2, {spare_area / core * 100:.2f}% of the core and "
                      f"{spare_area / final_cells * 100:.2f}% of the final cells and taps)")
    print(f"{verdict} utilisation: core {core:.0f} um2, start {start * 100:.1f}% "
          f"(netlist {area(synthesized, False):.0f} um2 and macros {macros:.0f} um2){spare_text}, "
          f"final {final * 100:.1f}% (cells and taps {final_cells:.0f} um2)"
          + ("; " + "; ".join(failures) if failures else ""))
    return 1 if failures else 0


def percent(text):
    return float(text) / 100


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["vt", "utilisation"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth")
    parser.add_argument("--lef", action="append", default=[])
    # Another outline brings its own starting figure and its own bound on the routed layout, in percent.
    parser.add_argument("--start", type=percent, default=STARTING_UTILISATION, metavar="PCT")
    parser.add_argument("--start-tolerance", type=percent, default=STARTING_TOLERANCE, metavar="PCT")
    parser.add_argument("--final-max", type=percent, default=FINAL_UTILISATION_MAX, metavar="PCT")
    args = parser.parse_args()
    if args.check == "vt":
        return check_vt(args)
    if not args.synth or not args.lef:
        parser.error("utilisation needs --synth and --lef")
    return check_utilisation(args)


if __name__ == "__main__":
    sys.exit(main())

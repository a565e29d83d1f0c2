#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict

SCENES = [("func", "ss"), ("func", "ff"), ("shift", "ss"), ("shift", "ff")]
GROUPS = {"reg": "clk_reg", "dec": "ungated", "gated": "gated", "sram": "SRAM buffer", "port": "port"}
WRITE_DATA = ("wdata_in", "wd_in")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# CLASSES
# An end is classed by what it checks and by the clock groups of its launch and capture.
def end_class(row):
    end_kind = row["end_kind"]
    start_kind = row["start_kind"]
    pair = f"{GROUPS[row['launch']]} to {GROUPS[row['capture']]}"
    if end_kind == "port" or start_kind == "port":
        return "port", pair
    if end_kind.startswith("sram "):
        pin = end_kind.split()[1]
        return ("SRAM write data" if pin in WRITE_DATA else "SRAM address and control"), pair
    if end_kind == "flop SI":
        leaf = "same leaf" if row["launch_leaf"] == row["capture_leaf"] else "other leaf"
        return f"scan input, {leaf}", pair
    if end_kind.startswith("latch"):
        return "lockup latch", pair
    return "flop data", pair


def read_rows(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"no ends in {path}")
    for row in rows:
        for key in ("slack", "data", "skew", "margin", "uncertainty", "padding"):
            try:
                row[key] = float(row[key])
            except (KeyError, ValueError):
                fail(f"unread {key} in {path}: {row}")
        row["end"] = row["end"].replace("\\", "")
    return rows


def table(headers, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *lines)]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)), rule]
    out += [" ".join(str(cell).ljust(width) for cell, width in zip(line, widths)) for line in lines]
    out.append(rule)
    return "\n".join(out)


# BEFORE REPAIR
# Failing ends and their total negative slack per class and scene, then what each class is made of.
def before_repair(rows, margin):
    counts = defaultdict(lambda: [0, 0.0])
    padded = defaultdict(int)
    for row in rows:
        key = end_class(row)
        scene = (row["mode"], row["corner"])
        if row["slack"] < 0:
            counts[key + scene][0] += 1
            counts[key + scene][1] += row["slack"]
        elif row["slack"] < margin:
            padded[key + scene] += 1
    keys = sorted({key[:2] for key in list(counts) + list(padded)})
    lines = []
    totals = defaultdict(lambda: [0, 0.0, 0])
    for key in keys:
        line = list(key)
        for scene in SCENES:
            ends, total = counts.get(key + scene, [0, 0.0])
            inside = padded.get(key + scene, 0)
            line.append(f"{ends} / {total:.0f} / {inside}" if ends or inside else "")
            totals[scene][0] += ends
            totals[scene][1] += total
            totals[scene][2] += inside
        lines.append(line)
    lines.append(["all", ""] + [f"{totals[s][0]} / {totals[s][1]:.0f} / {totals[s][2]}" for s in SCENES])
    headers = ["class", "launch to capture"] + [f"{mode} {corner.upper()}" for mode, corner in SCENES]
    print(table(headers, lines))
    print()

    # Make-up of the failing ends
    lines = []
    for key in keys:
        for scene in SCENES:
            failing = [row for row in rows if row["slack"] < 0 and end_class(row) == key
                       and (row["mode"], row["corner"]) == scene]
            if not failing:
                continue
            count = len(failing)
            mean = {name: sum(row[name] for row in failing) / count for name in ("data", "skew", "margin")}
            skew_only = sum(1 for row in failing if row["skew"] > 0 and row["slack"] + row["skew"] >= 0)
            derate_only = sum(1 for row in failing if row["underated"] == "pass" or float(row["underated"]) >= 0)
            worst = min(row["slack"] for row in failing)
            lines.append([key[0], key[1], f"{scene[0]} {scene[1].upper()}", count, f"{worst:.1f}",
                          f"{mean['data']:.1f}", f"{mean['skew']:.1f}", f"{mean['margin']:.1f}", skew_only,
                          derate_only])
    print(table(["class", "launch to capture", "scene", "ends", "worst", "data", "skew", "check", "no skew",
                 "no derate"], lines))
    print()


# ROUTED LAYOUT
# Each hold cell is charged to the class of the end it reaches whose slack without padding is the worst.
def routed(rows, cells_path):
    worst = {}
    for row in rows:
        bare = row["slack"] - row["padding"]
        if row["end"] not in worst or bare < worst[row["end"]][0]:
            worst[row["end"]] = (bare, row)
    try:
        with open(cells_path) as handle:
            cells = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {cells_path}: {error}")
    if not cells:
        fail(f"no hold cells in {cells_path}")
    charged = defaultdict(lambda: [0, 0.0])
    unknown = []
    for cell in cells:
        ends = [name.replace("\\", "") for name in cell["ends"].split()]
        timed = [worst[name] for name in ends if name in worst]
        if not timed:
            unknown.append(cell["cell"])
            key = ("not timed", "")
        else:
            bare, row = min(timed, key=lambda item: item[0])
            key = end_class(row)
        charged[key][0] += 1
        charged[key][1] += float(cell["area"])

    padded = defaultdict(lambda: [0, 0.0, 0.0])
    for bare, row in worst.values():
        if row["padding"] > 0:
            key = end_class(row)
            padded[key][0] += 1
            padded[key][1] += row["padding"]
            padded[key][2] = min(padded[key][2], bare)
    count = sum(value[0] for value in charged.values())
    area = sum(value[1] for value in charged.values())
    lines = []
    for key in sorted(charged, key=lambda item: -charged[item][1]):
        ends, total, least = padded.get(key, [0, 0.0, 0.0])
        lines.append([key[0], key[1], charged[key][0], f"{charged[key][1]:.1f}", f"{100 * charged[key][1] / area:.1f}%",
                      ends, f"{total / ends:.1f}" if ends else "", f"{least:.1f}" if ends else ""])
    lines.append(["all", "", count, f"{area:.1f}", "100.0%", sum(value[0] for value in padded.values()), "", ""])
    print(table(["class", "launch to capture", "hold cells", "um2", "share", "padded ends", "mean padding",
                 "worst bare"], lines))
    if unknown:
        print(f"\n{len(unknown)} hold cells reach no timed end, first {unknown[0]}")
    print()


# SETUP AROUND THE SRAMS
# Moving the SRAM clocks takes setup from the paths into them and gives it to the paths out of them.
def setup_summary(paths):
    lines = []
    for path in paths:
        try:
            with open(path) as handle:
                rows = list(csv.DictReader(handle, delimiter="\t"))
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if not rows:
            fail(f"no setup ends in {path}")
        slacks = defaultdict(list)
        for row in rows:
            if row["end_kind"].startswith("sram "):
                key = "into SRAM " + row["end_kind"].split()[1]
            elif row["start_kind"].startswith("sram "):
                key = "out of SRAM " + row["start_kind"].split()[1]
            else:
                key = "other"
            slacks[key].append(float(row["slack"]))
        for key in sorted(slacks):
            values = sorted(slacks[key])
            lines.append([path.rsplit("/", 1)[-1], key, len(values), f"{values[0]:.1f}", f"{values[len(values) // 20]:.1f}"])
    print(table(["layout", "paths", "ends under 300 ps", "worst", "5th percentile"], lines))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs="+", required=True, help="rows of the layout before hold repair")
    parser.add_argument("--routed", nargs="*", default=[], help="rows of the routed layout")
    parser.add_argument("--cells", help="hold cells of the routed layout and the ends they reach")
    parser.add_argument("--setup", nargs="*", default=[], help="setup ends at the slow corner")
    parser.add_argument("--margin", type=float, default=20.0)
    args = parser.parse_args()

    rows = [row for path in args.before for row in read_rows(path)]
    print(f"Before hold repair: failing ends / total negative slack (ps) / ends under {args.margin:.0f} ps\n")
    before_repair(rows, args.margin)
    if args.routed:
        if not args.cells:
            fail("--routed needs --cells")
        rows = [row for path in args.routed for row in read_rows(path)]
        print("Routed layout: hold cells by the class of the worst end that they reach\n")
        routed(rows, args.cells)
    if args.setup:
        print("Setup at SS around the SRAMs (ps)\n")
        setup_summary(args.setup)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

LATCHUP = "ACTIVE.LUP.1"


# COPY WITHOUT TAPS
def strip_taps(options, region):
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"LATCHUP CASE {options.gds} has no cell {options.top}")
    taps = [instance for instance in top.each_inst() if instance.cell.name.startswith("TAPCELL")]
    doomed = [instance for instance in taps if instance.dbbox().overlaps(region)]
    if not doomed:
        sys.exit(f"LATCHUP CASE no tap cell of {options.gds} lies in {region}")
    names = sorted({instance.cell.name for instance in doomed})
    for instance in doomed:
        instance.delete()
    left = [instance for instance in top.each_inst() if instance.cell.name.startswith("TAPCELL")]
    if len(left) != len(taps) - len(doomed) or any(instance.dbbox().overlaps(region) for instance in left):
        sys.exit(f"LATCHUP CASE the copy still holds a tap cell in {region}")
    layout.write(options.out)
    print(f"LATCHUP CASE removed {len(doomed)} of {len(taps)} tap cells ({', '.join(names)}) in {region}, "
          f"wrote {options.out}")


# MARKERS OF THE RULE
def latchup_markers(path):
    """Boxes of the latch-up rule's markers in a marker list of drc_diagnostic.py."""
    if not os.path.exists(path):
        sys.exit(f"LATCHUP CASE FAIL {path} is missing, so the diagnostic did not finish")
    with open(path) as handle:
        lines = [line.split() for line in handle]
    if not lines or lines[0][:1] != ["rules"]:
        sys.exit(f"LATCHUP CASE {path} does not begin with its rules")
    if LATCHUP not in lines[0]:
        sys.exit(f"LATCHUP CASE {path} did not run {LATCHUP}")
    boxes = []
    for words in lines[1:]:
        if words[0] != LATCHUP:
            continue
        if len(words) != 5:
            sys.exit(f"LATCHUP CASE cannot place the {LATCHUP} marker '{' '.join(words)}' of {path}")
        boxes.append(db.DBox(*(float(word) for word in words[1:])))
    return boxes


def check(options, region):
    status = 0
    for label, path, expected in (("without taps", options.without_taps, True), ("with taps", options.with_taps, False)):
        boxes = latchup_markers(path)
        inside = [box for box in boxes if box.inside(region)]
        print(f"LATCHUP CASE {label}: {len(inside)} {LATCHUP} markers inside {region}, "
              f"{len(boxes) - len(inside)} elsewhere")
        for box in boxes:
            where = "inside" if box.inside(region) else "outside"
            print(f"    {where:<8} ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}), "
                  f"{box.width():.1f} x {box.height():.1f} um")
        if expected and not inside:
            print(f"LATCHUP CASE FAIL no {LATCHUP} marker inside the region without its taps")
            status = 1
        if not expected and boxes:
            print(f"LATCHUP CASE FAIL {LATCHUP} markers in these windows with every tap in place")
            status = 1
    if status == 0:
        print("LATCHUP CASE PASS")
    return status


def main():
    parser = argparse.ArgumentParser(description="the latch-up rule of the DRC diagnostic on a region without taps")
    parser.add_argument("--region", type=float, nargs=4, required=True, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                        help="box in um")
    commands = parser.add_subparsers(dest="command", required=True)
    strip = commands.add_parser("strip", help="write a copy of a layout without the tap cells in the region")
    strip.add_argument("--gds", required=True)
    strip.add_argument("--top", default="asity_pdec")
    strip.add_argument("--out", required=True)
    judge = commands.add_parser("check", help="the rule's markers in the region, with and without the taps")
    judge.add_argument("--without-taps", required=True, help="marker list of the copy")
    judge.add_argument("--with-taps", required=True, help="marker list of the layout itself")
    options = parser.parse_args()

    region = db.DBox(*options.region)
    if region.empty() or region.area() == 0:
        sys.exit(f"LATCHUP CASE the region {options.region} is empty")
    if options.command == "strip":
        strip_taps(options, region)
        return 0
    return check(options, region)


if __name__ == "__main__":
    sys.exit(main())

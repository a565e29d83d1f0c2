#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

NUMBER = r"-?[0-9.]+(?:e-?[0-9]+)?"
LATCHUP = "ACTIVE.LUP.1"


# DECK
# The kit's deck runs hierarchically on one core. On a whole die it had not passed its front-end rules after 40
# minutes, and its latch-up rule grows every device by 30 um and merges the lot, which did not end. The die is
# therefore cut into windows, and a run-time copy of the deck runs flat on each, without its own tiling,
# threads and hierarchy settings.
def write_deck(source, target):
    text = ElementTree.parse(source).getroot().findtext("text")
    if not text or LATCHUP not in text:
        sys.exit(f"DRC DIAGNOSTIC {source} holds no deck with {LATCHUP}")
    text = re.sub(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*)\r?$", "", text, flags=re.M)
    target.write_text(text + '\nputs "DECK FINISHED"\n')


def run_deck(deck, gds, top, report, resume=False):
    log = report.with_suffix(".log")
    if resume and report.exists() and log.exists() and "DECK FINISHED" in log.read_text():
        return report
    command = ["klayout", "-b", "-rd", f"in_gds={gds}", "-rd", f"report_file={report}", "-rd", f"topcell={top}",
               "-r", str(deck)]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or "DECK FINISHED" not in log.read_text():
        raise RuntimeError(f"the deck stopped on {gds} (see {log})")
    return report


# WINDOWS
# A window holds every shape within a margin of it, cut there, so that a cut edge lies too far off to give a
# marker inside the window, and every tap cell within the latch-up rule's reach of it. Markers that touch the
# window are kept, and one on a window's edge is counted once.
def cut_window(layout, top, taps, box, margin, reach, path):
    zone = box.enlarged(margin, margin)
    part = db.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(top.name)
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec_overlapping(index, zone.to_itype(layout.dbu)))
        region &= db.Region(zone.to_itype(layout.dbu))
        for tap_cell, transform in taps:
            place = tap_cell.dbbox().transformed(transform)
            if place.overlaps(box.enlarged(reach, reach)) and not place.inside(zone):
                region += db.Region(tap_cell.begin_shapes_rec(index)).transformed(transform.to_itrans(layout.dbu))
        cell.shapes(part.layer(layout.get_info(index))).insert(region)
    part.write(str(path))


# MARKERS
# The deck names one rule blank and gives its name in the text, and runs several names into their text.
def rule_name(name, description):
    name = (name.strip() or description.strip()).split(" :")[0].strip()
    half = len(name) // 2
    return name[:half] if len(name) % 2 == 0 and name[:half] == name[half:] else name


def read_markers(report, top, window=None):
    """Rules of the report, and its markers: (rule, box) in the top cell, (rule, CELL) in another cell."""
    root = ElementTree.parse(report).getroot()
    descriptions = {category.findtext("name"): category.findtext("description", "")
                    for category in root.find("categories").findall("category")}
    markers = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = [value.text or "" for value in item.iter("value")]
        numbers = [float(number) for number in re.findall(NUMBER, values[0].split(":", 1)[-1])] if values else []
        if category not in descriptions or len(numbers) < 2:
            raise RuntimeError(f"cannot read an item of {report}")
        rule = rule_name(category, descriptions[category])
        if cell != top:
            markers.append((rule, f"in {cell}"))
            continue
        xs, ys = numbers[0::2], numbers[1::2]
        box = db.DBox(min(xs), min(ys), max(xs), max(ys))
        if window is None or box.touches(window):
            markers.append((rule, f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}"))
    return [rule_name(name, text) for name, text in descriptions.items()], markers


def main():
    parser = argparse.ArgumentParser(description="the kit's DRC deck over the whole die")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="asity_pdec")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True, help="folder for the decks, windows, reports and marker list")
    parser.add_argument("--window-um", type=float, default=40.0)
    parser.add_argument("--margin-um", type=float, default=2.0)
    parser.add_argument("--reach-um", type=float, default=30.0, help="the latch-up rule's distance to a tap")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--resume", action="store_true", help="keep the windows that an earlier run finished")
    options = parser.parse_args()

    folder = pathlib.Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    if not options.resume:
        for old in folder.glob("*"):
            old.unlink()
    deck = folder / "deck.drc"
    write_deck(options.deck, deck)

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"DRC DIAGNOSTIC {options.gds} has no cell {options.top}")
    taps = [(instance.cell, instance.dcplx_trans) for instance in top.each_inst()
            if instance.cell.name.startswith("TAPCELL")]
    if not taps:
        sys.exit(f"DRC DIAGNOSTIC {options.gds} has no tap cell")
    outline = top.dbbox()
    columns = math.ceil(outline.width() / options.window_um)
    rows = math.ceil(outline.height() / options.window_um)
    width, height = outline.width() / columns, outline.height() / rows
    windows = [db.DBox(outline.left + column * width, outline.bottom + row * height,
                       outline.left + (column + 1) * width, outline.bottom + (row + 1) * height)
               for column in range(columns) for row in range(rows)]
    paths = []
    for number, box in enumerate(windows):
        path = folder / f"window{number}.gds"
        if not (options.resume and path.exists()):
            cut_window(layout, top, taps, box, options.margin_um, options.reach_um, path)
        paths.append(path)

    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        reports = list(pool.map(
            lambda path: run_deck(deck, path, options.top, path.with_suffix(".lyrdb"), options.resume), paths))

    rules = None
    found = set()
    for report, box in zip(reports, windows):
        window_rules, window_markers = read_markers(report, options.top, box)
        if rules is None:
            rules = window_rules
        elif window_rules != rules:
            raise RuntimeError(f"{report} ran other rules than the first window")
        found.update(window_markers)
    with open(folder / "markers.txt", "w") as handle:
        handle.write(f"rules {' '.join(sorted(set(rules)))}\n")
        for rule, place in sorted(found):
            handle.write(f"{rule} {place}\n")
    print(f"DRC DIAGNOSTIC {options.gds}: {len(set(rules))} rules, {len(windows)} windows, {len(found)} markers")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import pathlib
import re
import subprocess
import sys
import time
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


def finished(report):
    log = report.with_suffix(".log")
    return report.exists() and log.exists() and "DECK FINISHED" in log.read_text()


# A finished window's GDS is removed, because the windows of the four layouts take 6.5 GB of a shared disk. Its
# report and log stay, and its markers show on the full layout, which has the same coordinates.
def run_deck(deck, gds, top, report, timeout_min, resume=False):
    """None once the deck has finished on the window, else what stopped it."""
    log = report.with_suffix(".log")
    if resume and finished(report):
        return None
    # The deck takes a relative report path from its own folder, so every path is given whole.
    command = ["klayout", "-b", "-rd", f"in_gds={gds.resolve()}", "-rd", f"report_file={report.resolve()}",
               "-rd", f"topcell={top}", "-r", str(deck.resolve())]
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout_min * 60).returncode
    except subprocess.TimeoutExpired:
        return f"did not finish in {timeout_min:g} min"
    if status != 0 or not finished(report):
        return f"stopped with status {status}"
    gds.unlink()
    print(f"DRC DIAGNOSTIC {gds.stem} finished in {(time.monotonic() - start) / 60:.1f} min", flush=True)
    return None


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
    parser.add_argument("--region", type=float, nargs=4, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                        help="run only the windows that overlap this box (um)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout-min", type=float, default=180.0, help="limit of one window's run")
    parser.add_argument("--resume", action="store_true", help="keep the windows that an earlier run finished")
    options = parser.parse_args()

    folder = pathlib.Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    if not options.resume:
        for old in [folder / "deck.drc", folder / "markers.txt", *folder.glob("window*.*")]:
            old.unlink(missing_ok=True)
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

    # Windows keep their numbers of the whole die when a region picks some of them.
    chosen = list(enumerate(windows))
    if options.region:
        region = db.DBox(*options.region)
        chosen = [(number, box) for number, box in chosen if box.overlaps(region)]
        if not chosen:
            sys.exit(f"DRC DIAGNOSTIC no window of {options.gds} overlaps {region}")
    paths = []
    for number, box in chosen:
        path = folder / f"window{number}.gds"
        if not (options.resume and (path.exists() or finished(path.with_suffix(".lyrdb")))):
            cut_window(layout, top, taps, box, options.margin_um, options.reach_um, path)
        paths.append(path)
    print(f"DRC DIAGNOSTIC {options.gds}: windows {', '.join(path.stem[6:] for path in paths)} of {len(windows)}, "
          f"{options.jobs} at once", flush=True)

    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        faults = list(pool.map(lambda path: run_deck(deck, path, options.top, path.with_suffix(".lyrdb"),
                                                     options.timeout_min, options.resume), paths))
    stopped = [(path, fault) for path, fault in zip(paths, faults) if fault]
    for path, fault in stopped:
        print(f"DRC DIAGNOSTIC {path.stem} {fault} (see {path.with_suffix('.log')})")
    if stopped:
        sys.exit(f"DRC DIAGNOSTIC {len(stopped)} of {len(paths)} windows did not finish")

    rules = None
    found = set()
    for path, (_, box) in zip(paths, chosen):
        window_rules, window_markers = read_markers(path.with_suffix(".lyrdb"), options.top, box)
        if rules is None:
            rules = window_rules
        elif window_rules != rules:
            raise RuntimeError(f"{path} ran other rules than the first window")
        found.update(window_markers)
    with open(folder / "markers.txt", "w") as handle:
        handle.write(f"rules {' '.join(sorted(set(rules)))}\n")
        for rule, place in sorted(found):
            handle.write(f"{rule} {place}\n")
    print(f"DRC DIAGNOSTIC {options.gds}: {len(set(rules))} rules, {len(paths)} of {len(windows)} windows, "
          f"{len(found)} markers")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_breakdown import DELAY_CELL, read_def, unescape  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = COLUMNS[2:]

# CELL NAMES
KIT_CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>L|R|SL|SRAM)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
SIZE = re.compile(r"^(?P<kind>.+?)x(?P<size>p?\d\w*)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV)")
SPARE = re.compile(r"^spare_\d{3}_(\d{2}|tie)$")
# The kit's cells drive their nets from these pins, so a clock net's driver is the instance on one of them.
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}

# GROUPS
TREE = "clock tree buffers"
GATES = "clock gates"
CLOCK_PINS = "register clock pins"
REGISTERS = "registers"
LOGIC = "combinational"
HOLD = "hold buffers"
SPARES = "spare and tie cells"
MACROS = "SRAM macros"
FIXED = "SRAM macros, fixed figure"
FILL = "fill and taps"
GROUP_ORDER = [TREE, GATES, CLOCK_PINS, REGISTERS, LOGIC, HOLD, SPARES, MACROS, FIXED, FILL]
CLOCK_GROUPS = (TREE, GATES, CLOCK_PINS)


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no table {path}")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)} in the header")
        where = {name: header.index(name) for name in COLUMNS}
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
            try:
                values = [float(fields[where[name]]) for name in FIGURES]
            except ValueError:
                fail(f"{path} line {number}: a figure is not a number: {line.strip()[:120]}")
            if min(values) < 0:
                fail(f"{path} line {number}: a negative figure")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-3 * total + 1e-15:
                fail(f"{path} line {number}: total is not the sum of its parts")
            name = fields[where["instance"]]
            if name in rows:
                fail(f"{path} line {number}: {name} listed twice")
            rows[name] = (fields[where["cell"]], values)
    if not rows:
        fail(f"{path}: no instance in the table")
    return rows


def read_clock_nets(path):
    # A net lists its connections ahead of its first property, and its use may follow them on a later line.
    drivers = defaultdict(list)
    nets = 0
    clock_nets = 0
    section = False
    pins = []
    connecting = False
    clock = False
    with open(path) as stream:
        for line in stream:
            if not section:
                section = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                nets += 1
                pins = []
                connecting = True
                clock = False
                text = text[2:].split(None, 1)[1] if len(text.split()) > 2 else ""
            if connecting:
                plus = text.find("+")
                pins.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text if plus < 0 else text[:plus]))
                if plus >= 0:
                    connecting = False
            if "+ USE CLOCK" in text:
                clock = True
            if text.endswith(";") and clock:
                clock_nets += 1
                for instance, pin in pins:
                    if instance != "PIN" and pin in OUTPUT_PINS:
                        drivers[unescape(instance)].append(pin)
                clock = False
    if nets == 0:
        fail(f"{path}: no NETS section")
    if clock_nets == 0:
        fail(f"{path}: no net with USE CLOCK")
    return drivers, clock_nets


def vt_of(cell):
    match = KIT_CELL.match(cell)
    return VT_NAMES[match.group("flavour")] if match else "macro"


def type_and_size(cell):
    match = KIT_CELL.match(cell)
    return match.group("base") if match else cell


def cell_type(cell):
    base = type_and_size(cell)
    match = SIZE.match(base)
    return match.group("kind") if match else base


def unit_of(name):
    first = name.split(".", 1)[0]
    return first if first.startswith("u_") and "." in name else "top"


def group_of(name, cell, clock_drivers):
    if not KIT_CELL.match(cell):
        return MACROS
    base = type_and_size(cell)
    if PHYSICAL.match(base):
        return FILL
    if CLOCK_GATE.match(base):
        return GATES
    if name in clock_drivers and TREE_CELL.match(base):
        return TREE
    if name.startswith("hold") or DELAY_CELL.match(base):
        return HOLD
    if SPARE.match(name):
        return SPARES
    if REGISTER.match(base):
        return REGISTERS
    return LOGIC


def macro_figures(path):
    if not path:
        return {}
    with open(path, "rb") as stream:
        limits = tomllib.load(stream)
    figures = limits.get("power", {}).get("macro_mw", {})
    if not figures:
        fail(f"{path}: no power.macro_mw")
    return figures


class Sums:
    def __init__(self):
        self.cells = 0
        self.figures = [0.0, 0.0, 0.0, 0.0]

    def add(self, values, cells=1):
        self.cells += cells
        for index, value in enumerate(values):
            self.figures[index] += value


def rst_table(headings, widths, rows):
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                            for index, (text, width) in enumerate(zip(headings, widths))).rstrip(), rule]
    for row in rows:
        if row is None:
            lines.append(" ".join("-" * width for width in widths))
            continue
        lines.append(" ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                              for index, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{1e3 * value:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def power_rows(label, sums, whole):
    internal, switching, leakage, total = sums.figures
    cells = f"{sums.cells:,}" if sums.cells else "-"
    return [label, cells, mw(internal), mw(switching), mw(leakage), mw(total), share(total, whole)]


def print_title(text):
    print(text)
    print("~" * len(text))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="per-instance power, TSV")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clock-pins", help="per-instance power with the registers' data and outputs at rest")
    parser.add_argument("--limits", help="limits file whose power.macro_mw is added to each macro")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    rows = read_table(args.table)
    if not os.path.isfile(args.def_file):
        fail(f"no DEF {args.def_file}")
    components, _ = read_def(args.def_file, with_nets=False)
    placed = {unescape(name): master for name, master in components}
    missing = [name for name in rows if name not in placed]
    if missing:
        fail(f"{len(missing)} instances of the table are not in the DEF, first {', '.join(missing[:3])}")
    unlisted = [name for name in placed if name not in rows]
    if unlisted:
        fail(f"{len(unlisted)} instances of the DEF are not in the table, first {', '.join(unlisted[:3])}")
    other = [name for name, (cell, _) in rows.items() if placed[name] != cell]
    if other:
        fail(f"{len(other)} instances have another cell in the DEF, first {other[0]}")
    clock_drivers, clock_nets = read_clock_nets(args.def_file)
    fixed = macro_figures(args.limits)

    # GROUPS
    groups = defaultdict(Sums)
    units = defaultdict(Sums)
    sizes = defaultdict(Sums)
    kinds = defaultdict(Sums)
    vts = defaultdict(Sums)
    labels = {}
    for name, (cell, values) in rows.items():
        group = group_of(name, cell, clock_drivers)
        labels[name] = group
        groups[group].add(values)
        if group == FILL:
            continue
        units[unit_of(name)].add(values)
        if group != MACROS:
            sizes[type_and_size(cell)].add(values)
            kinds[cell_type(cell)].add(values)
        vts[vt_of(cell)].add(values)
        if group == MACROS and fixed:
            if cell not in fixed:
                fail(f"no fixed figure for the macro {cell} ({name})")
            power = fixed[cell] * 1e-3
            groups[FIXED].add([0.0, 0.0, 0.0, power], cells=0)

    # Each register's internal power with its data and outputs at rest is what its clock pin draws.
    if args.clock_pins:
        resting = read_table(args.clock_pins)
        registers = [name for name, label in labels.items() if label == REGISTERS]
        absent = [name for name in registers if name not in resting]
        if absent:
            fail(f"{len(absent)} registers are not in {args.clock_pins}, first {absent[0]}")
        clock_pin = sum(resting[name][1][0] for name in registers)
        if clock_pin > groups[REGISTERS].figures[0]:
            fail(f"the clock pins draw {mw(clock_pin)} mW, more than the registers' internal power")
        groups[CLOCK_PINS].add([clock_pin, 0.0, 0.0, clock_pin], cells=0)
        groups[REGISTERS].add([-clock_pin, 0.0, 0.0, -clock_pin], cells=0)

    total = Sums()
    for group in GROUP_ORDER:
        if group != FILL:
            total.add(groups[group].figures, cells=groups[group].cells)
    whole = total.figures[3]
    logic = Sums()
    for group in GROUP_ORDER:
        if group not in (MACROS, FIXED, FILL):
            logic.add(groups[group].figures, cells=groups[group].cells)
    clock = Sums()
    for group in CLOCK_GROUPS:
        clock.add(groups[group].figures, cells=groups[group].cells)

    print(f"POWER BREAKDOWN {args.table}: {len(rows):,} instances, {clock_nets} clock nets driven by "
          f"{len(clock_drivers)} instances")
    print()

    # BY GROUP
    print_title("By group")
    headings = ["group", "cells", "internal", "switching", "leakage", "total mW", "share"]
    widths = [26, 7, 8, 9, 7, 8, 6]
    table = []
    for group in GROUP_ORDER:
        if group == FIXED and not fixed:
            continue
        if group == CLOCK_PINS and not args.clock_pins:
            continue
        if group == SPARES and not groups[SPARES].cells:
            continue
        label = REGISTERS + ", data" if group == REGISTERS and args.clock_pins else group
        table.append(power_rows(label, groups[group], whole))
    table.append(None)
    table.append(power_rows("clock network", clock, whole))
    table.append(power_rows("logic (all but macros)", logic, whole))
    table.append(power_rows("total", total, whole))
    print(rst_table(headings, widths, table))
    print()

    # BY UNIT
    # Synthesis flattened the units, so only registers, macros and a few named cells keep their unit's prefix.
    print_title("By unit, the table's own rows")
    listed = sum(sums.figures[3] for sums in units.values())
    table = [power_rows(unit, sums, listed) for unit, sums in sorted(units.items(), key=lambda item: -item[1].figures[3])]
    print(rst_table(["unit"] + headings[1:], widths, table))
    print()

    # BY CELL
    print_title(f"By cell type and size, top {args.top} of {len(sizes)}")
    ranked = sorted(sizes.items(), key=lambda item: -item[1].figures[3])
    table = [power_rows(size, sums, whole) for size, sums in ranked[:args.top]]
    rest = Sums()
    for _, sums in ranked[args.top:]:
        rest.add(sums.figures, cells=sums.cells)
    table.append(power_rows("others", rest, whole))
    print(rst_table(["cell"] + headings[1:], [26, 7, 8, 9, 7, 8, 6], table))
    print()

    # LEAKAGE
    leakage = total.figures[2]
    print_title(f"Leakage by cell type, top {args.top} of {len(kinds)}")
    ranked = sorted(kinds.items(), key=lambda item: -item[1].figures[2])
    table = [[kind, f"{sums.cells:,}", mw(sums.figures[2]), share(sums.figures[2], leakage)]
             for kind, sums in ranked[:args.top]]
    rest = Sums()
    for _, sums in ranked[args.top:]:
        rest.add(sums.figures, cells=sums.cells)
    table.append(["others", f"{rest.cells:,}", mw(rest.figures[2]), share(rest.figures[2], leakage)])
    print(rst_table(["cell type", "cells", "leakage mW", "share"], [26, 7, 10, 6], table))
    print()

    print_title("Leakage by threshold voltage")
    table = [[vt, f"{sums.cells:,}", mw(sums.figures[2]), share(sums.figures[2], leakage),
              mw(sums.figures[3]), share(sums.figures[3], whole)]
             for vt, sums in sorted(vts.items(), key=lambda item: -item[1].cells)]
    print(rst_table(["Vt", "cells", "leakage mW", "share", "total mW", "share"], [8, 7, 10, 6, 8, 6], table))
    print()

    internal, switching, leakage, power = total.figures
    macro = groups[MACROS].figures[3] + groups[FIXED].figures[3]
    print(f"POWER total {mw(power)} mW, macros {mw(macro)} mW, logic {mw(power - macro)} mW, "
          f"leakage {mw(leakage)} mW, clock network {mw(clock.figures[3])} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_breakdown import read_def, unescape  # noqa: E402

TOKEN = re.compile(r'"[^"]*"|[()]|(?:[^\s()\\]|\\.)+')
PLAIN = re.compile(r"[A-Za-z0-9_]")
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC)")
CLOCK_PIN = "CLK"


def fail(message):
    print(f"FAIL saif pins: {message}")
    sys.exit(1)


def tokens(path):
    with open(path) as stream:
        for line in stream:
            yield from TOKEN.findall(line)


def parse(path):
    root = []
    stack = [root]
    for token in tokens(path):
        if token == "(":
            group = []
            stack[-1].append(group)
            stack.append(group)
        elif token == ")":
            if len(stack) == 1:
                fail(f"{path}: unbalanced parentheses")
            stack.pop()
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(root) != 1 or not root[0] or root[0][0] != "SAIFILE":
        fail(f"{path}: not one SAIFILE")
    return root[0]


def read_saif(path, scope):
    # The simulator writes the activity of every net of the flat netlist in the block's own scope, and of the
    # ports of the few cells that it models in Verilog one level below. Only the block's scope is kept.
    top = parse(path)
    header = [group for group in top[1:] if isinstance(group, list) and group and group[0] != "INSTANCE"]
    if not any(group[0] == "DURATION" for group in header):
        fail(f"{path}: no DURATION")
    level = top
    for name in scope:
        found = [group for group in level[1:] if isinstance(group, list) and len(group) > 1
                 and group[0] == "INSTANCE" and unescape(group[1]) == name]
        if len(found) != 1:
            fail(f"{path}: no single instance {name} on the way to {'/'.join(scope)}")
        level = found[0]
    records = {}
    for group in level[2:]:
        if not (isinstance(group, list) and group and group[0] == "NET"):
            continue
        for entry in group[1:]:
            figures = {item[0]: item[1] for item in entry[1:] if isinstance(item, list) and len(item) == 2}
            if not isinstance(entry[0], str) or "T0" not in figures or "T1" not in figures or "TC" not in figures:
                fail(f"{path}: unreadable net record {entry[:2]}")
            records[unescape(entry[0])] = figures
    return header, records


def escaped(name):
    return "".join(char if PLAIN.match(char) else "\\" + char for char in name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True, help="activity of the block's nets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--scope", required=True, help="the block's instance path in the file, such as tb/dut")
    parser.add_argument("--out", required=True)
    parser.add_argument("--resting", help="also write the activity with every register pin but the clock at rest")
    args = parser.parse_args()
    for path in (args.saif, args.def_file):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    scope = args.scope.split("/")
    header, records = read_saif(args.saif, scope)
    if not records:
        fail(f"{args.saif}: no net under {args.scope}")
    components, nets = read_def(args.def_file, with_nets=True)
    registers = {unescape(name) for name, master in components if REGISTER.match(master)}

    # Every pin of a net takes the net's activity, the ports in the block's scope and the others in their cell's.
    ports = {}
    pins = defaultdict(list)
    missing = []
    for net, connections in nets:
        record = records.get(unescape(net))
        if record is None:
            if connections:
                missing.append(unescape(net))
            continue
        for instance, pin in connections:
            if instance == "PIN":
                ports[unescape(pin)] = record
            else:
                pins[unescape(instance)].append((unescape(pin), record))
    # A net without activity leaves its pins out, and the power session counts them as unannotated.
    connected = sum(1 for _, connections in nets if connections)
    duration = next(group[1] for group in header if group[0] == "DURATION")
    print(f"SAIF_PINS {connected - len(missing)} of {connected} connected nets have activity over {duration} time units, "
          f"{sum(len(items) for items in pins.values()) + len(ports)} pins written")
    if missing:
        print(f"SAIF_PINS no activity for {len(missing)} nets, first {', '.join(missing[:3])}")

    def fields(record):
        return " ".join(f"({key} {value})" for key, value in record.items())

    def write(path, resting):
        with open(path, "w") as stream:
            stream.write("(SAIFILE\n")
            for group in header:
                stream.write("(" + " ".join(group) + ")\n")
            for name in scope:
                stream.write(f"(INSTANCE {escaped(name)}\n")
            stream.write("(NET\n")
            for port, record in sorted(ports.items()):
                stream.write(f"({escaped(port)} {fields(record)})\n")
            stream.write(")\n")
            for instance in sorted(pins):
                stream.write(f"(INSTANCE {escaped(instance)}\n(NET\n")
                for pin, record in pins[instance]:
                    # A register pin at rest keeps its level, so that the clock pin's power by state is unchanged.
                    if resting and instance in registers and pin != CLOCK_PIN:
                        record = dict(record, TC="0")
                    stream.write(f"({escaped(pin)} {fields(record)})\n")
                stream.write(")\n)\n")
            stream.write(")\n" * len(scope))
            stream.write(")\n")

    write(args.out, False)
    if args.resting:
        write(args.resting, True)
        print(f"SAIF_PINS {len(registers)} registers at rest but their clock pins in {args.resting}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys


def unit(point):
    name = point.split()[0].replace("\\", "")
    if "(input port" in point or "(output port" in point:
        return "port " + name
    parts = re.split(r"[./]", name)
    if parts[0] == "u_sc_engine" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def paths(report):
    text = open(report).read()
    found = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.splitlines()[0]
        end = re.search(r"Endpoint: (.*)", block)
        group = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not (end and group and slack):
            sys.exit("%s: a path without endpoint, group or slack" % report)
        found.append((float(slack.group(1)), group.group(1), start, end.group(1)))
    if not found:
        sys.exit("%s: no path" % report)
    return sorted(found)[:5]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="MODE:CORNER:CHECK:FILE")
    args = parser.parse_args()
    rows = []
    for item in args.reports:
        mode, corner, check, report = item.split(":", 3)
        for slack, group, start, end in paths(report):
            rows.append((mode, corner, check, "%.1f" % slack, group, unit(start), start.split()[0], unit(end), end.split()[0]))
    heads = ("mode", "corner", "check", "slack ps", "group", "start unit", "startpoint", "end unit", "endpoint")
    widths = [max(len(head), *(len(row[i]) for row in rows)) for i, head in enumerate(heads)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(head.ljust(width) for head, width in zip(heads, widths)))
    print(rule)
    for row in rows:
        print(" ".join(value.ljust(width) for value, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def unit(point):
    name = point.split()[0].replace("\\", "")
    if "." not in name and "/" not in name:
        return "port" if "(input port)" in point or "(output port)" in point else "top"
    return re.split(r"[./]", name)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--group", default="clk_dec")
    parser.add_argument("--slack-max", type=float, default=0.0)
    args = parser.parse_args()

    text = open(args.report).read()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.splitlines()[0]
        end = re.search(r"Endpoint: (.*)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        if not slack:
            sys.exit("a path without a slack in %s" % args.report)
        if group == args.group:
            paths.append((float(slack.group(1)), start, end))
    if not paths:
        sys.exit("no path of group %s in %s" % (args.group, args.report))

    by_pair = defaultdict(list)
    for slack, start, end in paths:
        if slack <= args.slack_max:
            by_pair[(unit(start), unit(end))].append((slack, start.split()[0], end.split()[0]))
    print("%-22s %-22s %6s %9s  worst path" % ("from", "to", "paths", "worst ps"))
    for (source, target), found in sorted(by_pair.items(), key=lambda item: min(item[1])[0]):
        slack, start, end = min(found)
        print("%-22s %-22s %6d %9.1f  %s -> %s" % (source, target, len(found), slack, start, end))


if __name__ == "__main__":
    main()

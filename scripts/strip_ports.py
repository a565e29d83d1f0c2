#!/usr/bin/env python3
import argparse
import re
import sys


def strip(text, ports):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header")
    kept = [name.strip() for name in header.group(1).split(",") if name.strip() not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)(?:output|input)(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port),
                              r"\1wire\2", text, flags=re.M)
        if count != 1:
            sys.exit("port %s declared %d times" % (port, count))
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    text = open(args.netlist).read()
    with open(args.output, "w") as out:
        out.write(strip(text, set(args.port)))


if __name__ == "__main__":
    main()

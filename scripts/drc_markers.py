#!/usr/bin/env python3
import argparse
import os
import sys
from collections import defaultdict


def stock_rules(signoff_path):
    """The rules that the installed sign-off lets stand for ASAP7, read from its own module."""
    sys.path.insert(0, signoff_path)
    try:
        from signoff.asap7 import STOCK
    except ImportError as error:
        sys.exit(f"DRC MARKERS cannot read the sign-off's stock rules: {error}")
    return set(STOCK)


def read_markers(path):
    """Rules run, and markers by rule as places in the top cell or the cells that hold them."""
    rules = None
    markers = defaultdict(list)
    if not os.path.exists(path):
        sys.exit(f"DRC MARKERS {path} is missing")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if number == 1:
                if not words or words[0] != "rules":
                    sys.exit(f"DRC MARKERS {path} does not begin with its rules")
                rules = words[1:]
            elif len(words) == 3 and words[1] == "in":
                markers[words[0]].append(f"in {words[2]}")
            elif len(words) == 5:
                try:
                    left, bottom, right, top = (float(word) for word in words[1:])
                except ValueError:
                    sys.exit(f"DRC MARKERS cannot read line {number} of {path}")
                markers[words[0]].append(f"({(left + right) / 2:.2f}, {(bottom + top) / 2:.2f})")
            else:
                sys.exit(f"DRC MARKERS cannot read line {number} of {path}")
    if not rules:
        sys.exit(f"DRC MARKERS {path} names no rule")
    return rules, markers


def main():
    parser = argparse.ArgumentParser(description="markers of whole-die runs of the DRC deck by rule, layer and place")
    parser.add_argument("lists", nargs="+", help="NAME=PATH of a marker list")
    parser.add_argument("--signoff", default="/opt/signoff", help="installed sign-off, for its stock rules")
    parser.add_argument("--places", type=int, default=4)
    options = parser.parse_args()

    stock = stock_rules(options.signoff)
    beyond_total = 0
    print(f"{'layout':<10} {'rule':<18} {'layer':<8} {'class':<7} {'markers':>8}  places")
    for argument in options.lists:
        name, _, path = argument.partition("=")
        rules, markers = read_markers(path)
        counts = {"stock": 0, "beyond": 0}
        for rule in sorted(markers):
            places = markers[rule]
            kind = "stock" if rule in stock else "beyond"
            counts[kind] += len(places)
            shown = ", ".join(places[: options.places]) + (" and more" if len(places) > options.places else "")
            print(f"{name:<10} {rule:<18} {rule.split('.')[0]:<8} {kind:<7} {len(places):>8}  {shown}")
        beyond_total += counts["beyond"]
        print(f"DRC MARKERS {name}: {len(rules)} rules run, {counts['stock']} stock markers, "
              f"{counts['beyond']} beyond stock")
    if beyond_total:
        print(f"DRC MARKERS {beyond_total} markers beyond the stock classes")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

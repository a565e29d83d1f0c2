#!/usr/bin/env python3
import argparse
import json


def moved(path, folder, prefixes):
    for prefix in prefixes:
        if path.startswith(prefix):
            return f"{folder}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="the case's build folder")
    parser.add_argument("--cases", help="the folder of the case's own vectors")
    parser.add_argument("design")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # RTL AND BENCH
    design["files"] = [moved(path, args.folder, ["rtl/"]) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.folder, ["tb/"]) for path in bench["files"]]
    if args.cases:
        bench["data"] = [args.cases if path == "tests/cases" else path for path in bench["data"]]
    if design.get("model"):
        design["model"] = moved(design["model"], args.folder, ["model/"])

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys


class RenameError(Exception):
    pass


# TEXT VIEWS
# Each pattern must match exactly one line, and only the block's name in that line changes.
TEXT_LINES = {
    ".lef": [r"^MACRO {old}$", r"^\s*FOREIGN {old} ", r"^END {old}$"],
    ".v": [r"^module {old} \("],
    "_func.sdc": [r"^current_design {old}$"],
    "_shift.sdc": [r"^current_design {old}$"],
    "_capture.sdc": [r"^current_design {old}$"],
    "_atspeed.sdc": [r"^current_design {old}$"],
    "_ss.spef": [r'^\*DESIGN "{old}"$'],
    "_tt.spef": [r'^\*DESIGN "{old}"$'],
    "_ff.spef": [r'^\*DESIGN "{old}"$'],
}


def rename_text(path, patterns, old, new):
    with open(path, encoding="latin-1", newline="") as handle:
        text = handle.read()
    for pattern in patterns:
        expression = re.compile(pattern.format(old=re.escape(old)), re.M)
        found = list(expression.finditer(text))
        if len(found) != 1:
            raise RenameError("%s: %d lines match %s, not one" % (path, len(found), expression.pattern))
        start, end = found[0].span()
        line = re.sub(r"\b%s\b" % re.escape(old), new, text[start:end], count=1)
        text = text[:start] + line + text[end:]
    write_beside(path, text.encode("latin-1"))


def write_beside(path, data):
    temporary = path + ".renaming"
    with open(temporary, "wb") as handle:
        handle.write(data)
    os.replace(temporary, path)


def link_beside(source, path):
    temporary = path + ".renaming"
    if os.path.lexists(temporary):
        os.remove(temporary)
    os.link(source, temporary)
    os.replace(temporary, path)


# GDS RECORDS
# A record is a 16-bit length that counts its 4-byte header, a record type and a data type. Strings are padded
# with a NUL to an even length.
STRNAME = 0x06
SNAME = 0x12
ENDLIB = 0x04


def records(data):
    position = 0
    while position + 4 <= len(data):
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise RenameError("broken GDS record at byte %d" % position)
        yield position, length, kind
        if kind == ENDLIB:
            return
        position += length
    raise RenameError("the GDS ends without ENDLIB")


def name_of(data, position, length):
    return data[position + 4:position + length].rstrip(b"\0").decode("ascii")


def name_record(kind, name):
    text = name.encode("ascii")
    if len(text) % 2:
        text += b"\0"
    return bytes([(len(text) + 4) >> 8, (len(text) + 4) & 0xFF, kind, 0x06]) + text


def cell_names(path):
    with open(path, "rb") as handle:
        data = handle.read()
    return {name_of(data, position, length) for position, length, kind in records(data) if kind == STRNAME}


# GDS CELLS
# The top cell takes the new name. Every other cell that is neither the kit's nor a kept macro takes the new
# name as a prefix, because a via cell of one name can differ between layouts and the chip's merge keeps one.
def rename_gds(path, old, new, kept, patterns):
    with open(path, "rb") as handle:
        data = handle.read()
    names = {}
    referenced = set()
    for position, length, kind in records(data):
        if kind == STRNAME:
            names[name_of(data, position, length)] = None
        elif kind == SNAME:
            referenced.add(name_of(data, position, length))
    if old not in names:
        raise RenameError("%s: no cell %s" % (path, old))
    if old in referenced:
        raise RenameError("%s: cell %s is placed inside another cell" % (path, old))
    for name in names:
        if name == old:
            names[name] = new
        elif name not in kept and not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            names[name] = "%s_%s" % (new, name)
    taken = set(names) & {target for target in names.values() if target}
    if taken:
        raise RenameError("%s: new names already in use: %s" % (path, ", ".join(sorted(taken))))

    pieces = []
    start = 0
    for position, length, kind in records(data):
        if kind in (STRNAME, SNAME):
            target = names.get(name_of(data, position, length))
            if target:
                pieces += [data[start:position], name_record(kind, target)]
                start = position + length
    pieces.append(data[start:])
    write_beside(path, b"".join(pieces))
    return sorted(name for name, target in names.items() if target and name != old)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--name", required=True, help="file name of the views")
    parser.add_argument("--from", dest="old", required=True, help="the layout's own block name")
    parser.add_argument("--to", dest="new", required=True, help="the block name of the views")
    parser.add_argument("--keep-cells-of", action="append", default=[], metavar="GDS",
                        help="cell library whose cells keep their names")
    parser.add_argument("--keep", action="append", default=[], metavar="GLOB", help="other cells that keep their names")
    args = parser.parse_args()

    try:
        kept = set()
        for path in args.keep_cells_of:
            kept |= cell_names(path)
        # Hard links (the corners' SPEF files) are renamed once and linked again, so that they stay one file.
        renamed = {}
        for suffix, patterns in TEXT_LINES.items():
            path = os.path.join(args.views, args.name + suffix)
            status = os.stat(path)
            first = renamed.get((status.st_dev, status.st_ino))
            if first:
                link_beside(first, path)
            else:
                rename_text(path, patterns, args.old, args.new)
                renamed[(status.st_dev, status.st_ino)] = path
        prefixed = rename_gds(os.path.join(args.views, args.name + ".gds"), args.old, args.new, kept, args.keep)
    except (RenameError, OSError, UnicodeDecodeError) as error:
        print("RENAME failed: %s" % error)
        return 1
    print("RENAME %s to %s in %s: %s" % (args.old, args.new, args.views, ", ".join(
        args.name + suffix for suffix in list(TEXT_LINES) + [".gds"])))
    print("RENAME %d GDS cells of the layout's own take the prefix %s_, first %s" % (
        len(prefixed), args.new, ", ".join(prefixed[:3])))
    return 0


if __name__ == "__main__":
    sys.exit(main())

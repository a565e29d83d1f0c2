import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN_NAME = re.compile(r"^\s*-\s+(\S+)\s")
PIN_PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Placement:
    """Cell centres and pin places of a DEF, in microns."""

    def __init__(self, path, sizes):
        self.centres = {}
        self.masters = {}
        self.pins = {}
        self.units = 1000.0
        section = None
        pending = ""
        with open(path) as stream:
            for line in stream:
                if section is None:
                    units = UNITS.search(line)
                    if units:
                        self.units = float(units.group(1))
                    if line.startswith("COMPONENTS"):
                        section = "components"
                    elif line.startswith("PINS"):
                        section = "pins"
                    elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                        break
                    continue
                if line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                    section = None
                    continue
                if section == "components":
                    match = COMPONENT.match(line)
                    if match:
                        self.add_component(match, sizes)
                elif section == "pins":
                    pending += line
                    if line.rstrip().endswith(";"):
                        self.add_pin(pending)
                        pending = ""

    def add_component(self, match, sizes):
        name, master = unescape(match.group(1)), match.group(2)
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            return
        x, y = int(match.group(3)) / self.units, int(match.group(4)) / self.units
        width, height = sizes.get(master, (0.0, 0.0))
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        self.centres[name] = (x + width / 2, y + height / 2)
        self.masters[name] = master

    def add_pin(self, text):
        name = PIN_NAME.match(text)
        placed = PIN_PLACED.search(text)
        if name and placed:
            self.pins[unescape(name.group(1))] = (int(placed.group(1)) / self.units,
                                                  int(placed.group(2)) / self.units)

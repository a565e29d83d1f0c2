import re

SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
SPARE_LOW = re.compile(r"^spare_\d+_low$")
FLAVOUR = re.compile(r"_ASAP7_75t_[LR]$")


def family(master):
    """Spares of one function and size may be LVT or RVT after the power recovery."""
    return FLAVOUR.sub("", master)


def distance(first, second):
    """Manhattan, as wires run."""
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Spare:
    __slots__ = ("inst", "master", "family", "cluster", "place", "inputs", "outputs")


def free_spares(design, placement):
    """Spare cells whose inputs all sit on a cluster's tie net and whose outputs are open."""
    spares = []
    for instance in design.netlist.instances.values():
        match = SPARE.match(instance.name)
        if not match:
            continue
        cell = design.cell_of(instance)
        if cell is None or (cell.kind == "comb" and not cell.inputs):
            continue
        inputs = cell.inputs
        if not all(SPARE_LOW.match(instance.pins.get(pin) or "") for pin in inputs):
            continue
        if any(instance.pins.get(pin) for pin in cell.outputs):
            continue
        if instance.name not in placement.centres:
            raise SystemExit("error: spare %s is not placed in the DEF" % instance.name)
        spare = Spare()
        spare.inst = instance.name
        spare.master = instance.master
        spare.family = family(instance.master)
        spare.cluster = match.group(1)
        spare.place = placement.centres[instance.name]
        spare.inputs = inputs
        spare.outputs = cell.outputs
        spares.append(spare)
    return spares


class Pool:
    def __init__(self, spares, reach):
        self.reach = reach
        self.free = {}
        for spare in spares:
            self.free.setdefault(spare.family, []).append(spare)
        self.used = []

    def families(self):
        return sorted(self.free)

    def nearest(self, kind, place):
        best = None
        for spare in self.free.get(kind, []):
            gap = distance(spare.place, place)
            if gap <= self.reach and (best is None or gap < best[0]):
                best = (gap, spare)
        return best

    def take(self, spare):
        self.free[spare.family].remove(spare)
        self.used.append(spare)

    def count_within(self, kind, places):
        return sum(1 for spare in self.free.get(kind, [])
                   if any(distance(spare.place, place) <= self.reach for place in places))

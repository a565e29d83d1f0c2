import cone
from netlist import CONSTANTS


class Rectifier:
    """Shipped nets that, driven with a net of the new netlist, put right every endpoint they reach.

    A change of a condition that enables a register bank shows at every bit of the bank, while the
    shipped netlist holds the condition on one net. Driving that net anew takes a few gates where
    patching each endpoint would take one gate a bit.
    """

    def __init__(self, new, new_values, shipped, shipped_values, new_ends, patterns, skip_ports, depth, added,
                 candidates):
        self.new = new
        self.new_values = new_values
        self.shipped = shipped
        self.values = dict(shipped_values)
        self.shipped_values_before = shipped_values
        self.new_ends = new_ends
        self.patterns = patterns
        self.mask = patterns.mask
        self.added = added
        self.candidates = candidates
        self.depth = depth
        self.readers = shipped.endpoint_readers(skip_ports)
        self.barred = set()

    def fan_in(self, design, nets, stop):
        """Nets within self.depth gates before the given nets, through combinational cells."""
        found = {}
        frontier = list(nets)
        for level in range(self.depth):
            following = []
            for net in frontier:
                if net in found or net in CONSTANTS:
                    continue
                found[net] = level
                driver = design.drivers.get(net)
                if not driver or driver[0] == "port":
                    continue
                instance = design.netlist.instances[driver[0]]
                cell = design.cell_of(instance)
                if cell is not None and cell.kind != "comb":
                    continue
                if stop(net):
                    continue
                following += [instance.pins[pin] for pin in (cell.inputs if cell else ["A"])
                              if instance.pins.get(pin)]
            frontier = following
        return found

    def fan_out(self, net):
        """Combinational cells after a net, in evaluation order."""
        cells = set()
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.shipped.loads.get(current, []):
                if inst == "port" or inst in cells:
                    continue
                instance = self.shipped.netlist.instances[inst]
                cell = self.shipped.cell_of(instance)
                if cell is not None and cell.kind != "comb":
                    continue
                cells.add(inst)
                pending += [instance.pins[out] for out in (cell.outputs if cell else ["Y"]) if instance.pins.get(out)]
        return sorted(cells, key=lambda name: self.shipped.position[name])

    def trial(self, net, value):
        """Endpoints reached from a net driven with a value: those now right and those wrong."""
        overlay = {net: value}

        def get(name):
            return overlay[name] if name in overlay else self.values.get(name, 0)

        for inst in self.fan_out(net):
            overlay.update(self.shipped.evaluate_instance(self.shipped.netlist.instances[inst], get, self.mask))
        right, wrong = [], []
        reached = set()
        for changed_net in overlay:
            reached |= self.readers.get(changed_net, set())
        for name in reached:
            target = self.new_ends.get(name)
            if target is not None and self.shipped.endpoint_value(name, get, self.mask) == target:
                right.append(name)
            else:
                wrong.append(name)
        return right, wrong, overlay

    def search(self, changed, endpoint_net, matched, report):
        """Pairs of (shipped net, new net) taken in turn, each putting right the most changed endpoints."""
        pending = set(changed)
        points = []
        while pending:
            shipped_nets = self.fan_in(self.shipped, [self.shipped_endpoint_net(name) for name in pending],
                                       lambda net: False)
            new_nets = self.fan_in(self.new, [endpoint_net(name) for name in pending], matched)
            options = []
            for old in shipped_nets:
                if old in self.barred or old in self.shipped.clock_nets or old in CONSTANTS:
                    continue
                driver = self.shipped.drivers.get(old)
                if not driver or driver[0] == "port" or old.startswith("spare_"):
                    continue
                cell = self.shipped.cell_of(self.shipped.netlist.instances[driver[0]])
                if cell is not None and cell.kind != "comb":
                    continue
                old_value = self.values[old]
                for fresh, level in new_nets.items():
                    fresh_value = self.new_values.get(fresh)
                    if fresh_value is None or fresh_value == old_value:
                        continue
                    options.append(((fresh_value ^ old_value).bit_count(), level, old, fresh))
            options.sort()
            best = None
            for _, level, old, fresh in options[:400]:
                right, wrong, overlay = self.trial(old, self.new_values[fresh])
                gained = [name for name in right if name in pending]
                # An endpoint left wrong is taken only if it is patched anyway, from nets outside this
                # point's fan-out.
                if not gained or any(name not in pending for name in wrong):
                    continue
                if best is None or len(gained) > len(best[0]) or (len(gained) == len(best[0]) and level < best[4]):
                    best = (gained, old, fresh, overlay, level)
            if best is None:
                break
            gained, old, fresh, overlay, _ = best
            head = buffer_head(self.shipped, old)
            if head != old:
                right, wrong, head_overlay = self.trial(head, self.new_values[fresh])
                if set(gained) <= set(right) and all(name in pending for name in wrong):
                    old, overlay = head, head_overlay
            report("  shipped net %s takes the new %s: %d endpoints right" % (old, fresh, len(gained)))
            points.append((old, fresh, self.best_form(old, fresh, matched)))
            self.values.update(overlay)
            self.barred |= set(overlay)
            pending -= set(gained)
        return points, sorted(pending)

    def best_form(self, old, fresh, matched):
        """The cheapest of the new net's own cone, a term joined with the old logic, and a cofactor."""
        plain = self.cone_cost(fresh, matched)
        forms = [(plain, None)]
        if plain <= 2:
            return None
        split = self.decompose(old, fresh, matched)
        if split:
            forms.append((self.cone_cost(split[1], matched) + 1, ("split",) + split))
        cofactor = self.cofactor(old, fresh, matched)
        if cofactor:
            forms.append(cofactor)
        return min(forms, key=lambda item: item[0])[1]

    def cofactor(self, old, fresh, matched):
        """A new register whose one value leaves the old logic as it was.

        A new state bit mostly switches new behaviour on, so with the bit at one value the new net equals
        the shipped net's old logic. The patch is then a multiplexer on the bit, between the old logic and
        the new net's cone under the other value, which synthesis simplifies with the bit held constant.
        """
        before = self.shipped_values_before[old]
        best = None
        for register in self.new_registers_before(fresh):
            qn = self.new.netlist.instances[register.inst].pins.get(register.cell.outputs[0])
            values = {}
            for level in (0, 1):
                values[level] = self.new.simulate(self.patterns, {"reg:" + register.key: self.mask if level else 0})
            for kept, active in ((0, 1), (1, 0)):
                if values[kept][fresh] != before:
                    continue
                branch = values[active]
                select = 1 if branch[qn] == self.mask else 0

                def matched_here(net, branch=branch, qn=qn):
                    return net == qn or bool(self.candidates.find(branch.get(net, 0)))

                cost = self.cone_cost(fresh, matched_here, values=branch) + 1
                if best is None or cost < best[0]:
                    best = (cost, ("mux", register, select, active, qn))
        return best

    def new_registers_before(self, net, limit=5000):
        found = []
        pending = [net]
        seen = set()
        while pending and len(seen) < limit:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.new.drivers.get(current)
            if not driver or driver[0] == "port":
                continue
            instance = self.new.netlist.instances[driver[0]]
            register = self.new.registers.get(instance.name)
            if register is not None:
                if register.key in self.added and register not in found:
                    found.append(register)
                continue
            cell = self.new.cell_of(instance)
            if cell is not None and cell.kind != "comb":
                continue
            pending += [instance.pins[pin] for pin in (cell.inputs if cell else ["A"]) if instance.pins.get(pin)]
        return found

    def decompose(self, old, fresh, matched):
        """A net of the new netlist that, with the old function of the shipped net, gives the new one.

        Where synthesis rebuilt a comparator or a counter, the new function is often the old one with a
        term added (OR), a term masked (AND) or a bit flipped (XOR). The old driver then keeps its logic
        on a net of its own, and the patch needs only the term and one gate.
        """
        target = self.new_values[fresh]
        before = self.shipped_values_before[old]
        mask = self.mask
        best = None
        for net, level in self.fan_in(self.new, [fresh], matched).items():
            value = self.new_values.get(net)
            if value is None or net == fresh:
                continue
            for inverted in (False, True):
                term = value ^ mask if inverted else value
                for operator, result in (("or", before | term), ("and", before & term), ("xor", before ^ term)):
                    if result != target:
                        continue
                    cost = self.cone_cost(net, matched)
                    if best is None or (cost, level) < best[0]:
                        best = ((cost, level), (operator, net, inverted))
        return best[1] if best else None

    def cone_cost(self, net, matched, limit=200, values=None):
        """Gates between a net of the new netlist and the nets that the shipped netlist has."""
        cells = set()
        pending = [net]
        seen = set()
        while pending and len(cells) < limit:
            current = pending.pop()
            if current in seen or current in CONSTANTS:
                continue
            seen.add(current)
            if matched(current):
                continue
            driver = self.new.drivers.get(current)
            if not driver or driver[0] == "port":
                continue
            instance = self.new.netlist.instances[driver[0]]
            cell = self.new.cell_of(instance)
            if cell is not None and cell.kind != "comb":
                continue
            cells.add(instance.name)
            idle = cone.insensitive_pins(self.new, instance, values, self.mask) if values is not None else set()
            pending += [instance.pins[pin] for pin in (cell.inputs if cell else ["A"])
                        if instance.pins.get(pin) and pin not in idle]
        return len(cells)

    def shipped_endpoint_net(self, name):
        kind, _, rest = name.partition(":")
        if kind == "out":
            return rest
        if kind == "reg":
            register = self.shipped.register_by_key()[rest]
            return self.shipped.netlist.instances[register.inst].pins.get("D")
        inst, _, pin = rest.rpartition("/")
        if kind == "async":
            inst = self.shipped.register_by_key()[inst].inst
        return self.shipped.netlist.instances[inst].pins.get(pin)


def buffer_head(design, net):
    """The net ahead of the buffers that lead only to this one, so that a patch driven there keeps the
    layout's hold buffers in its path."""
    while True:
        driver = design.drivers.get(net)
        if not driver or driver[0] == "port":
            return net
        instance = design.netlist.instances[driver[0]]
        cell = design.cell_of(instance)
        if cell is None or cell.kind != "comb" or len(cell.inputs) != 1 \
                or cell.functions.get(cell.outputs[0], "").strip("() ") != cell.inputs[0]:
            return net
        source = instance.pins.get(cell.inputs[0])
        if not source or source in design.clock_nets or source.startswith("spare_") \
                or len(design.loads.get(source, [])) != 1:
            return net
        upstream = design.drivers.get(source)
        if not upstream or upstream[0] == "port":
            return net
        upstream_cell = design.cell_of(design.netlist.instances[upstream[0]])
        if upstream_cell is not None and upstream_cell.kind != "comb":
            return net
        net = source

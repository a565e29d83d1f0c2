import liberty
from netlist import CONSTANTS


def canonical(value, mask):
    """A value and its complement share one key; the flag tells which of the two it is."""
    if value & 1:
        return value ^ mask, True
    return value, False


class Candidates:
    """Shipped nets by their simulated value, either polarity."""

    def __init__(self, design, values, mask, barred=()):
        self.mask = mask
        self.design = design
        self.table = {}
        for net, value in values.items():
            if net in CONSTANTS or net in design.clock_nets or net in barred or value in (0, mask):
                continue
            if net.startswith("spare_") or net not in design.drivers:
                continue
            key, inverted = canonical(value, mask)
            self.table.setdefault(key, []).append((net, inverted))

    def find(self, value):
        key, inverted = canonical(value, self.mask)
        return [(net, inverted != shipped_inverted) for net, shipped_inverted in self.table.get(key, [])]


class Patch:
    """The part of the new netlist that the shipped one lacks, between cut points and endpoints."""

    def __init__(self):
        self.cells = []
        self.cuts = {}
        self.constants = {}
        self.flops = {}
        self.endpoints = []
        self.cone_sizes = {}
        self.tied = set()


def insensitive_pins(design, instance, values, mask):
    """Inputs that no output of the cell follows in any pattern, as under a constant select."""
    cell = design.cell_of(instance)
    if cell is None:
        return set()

    def get(net):
        return values.get(net, 0)

    normal = design.evaluate_instance(instance, get, mask)
    found = set()
    for pin in cell.inputs:
        net = instance.pins.get(pin)
        if not net:
            continue
        def toggled(name, net=net):
            return get(name) ^ mask if name == net else get(name)

        flipped = design.evaluate_instance(instance, toggled, mask)
        if flipped == normal:
            found.add(pin)
    return found


def extract(new, new_values, candidates, choose, endpoints, new_register_keys, mask, limit, patch=None,
            preset=None, follow_flops=True, prune=False):
    """Walk back from each endpoint net of the new netlist to nets that the shipped netlist has.

    endpoints: list of (name, net). choose picks one shipped net from the candidates of a net.
    new_register_keys: register keys that the shipped netlist lacks; they become spare flops, and their
    data is walked in turn where follow_flops is set. preset holds nets taken as constants.
    """
    patch = patch or Patch()
    kinds = {}
    for net, value in (preset or {}).items():
        patch.constants[net] = value
        kinds[net] = "constant"
    register_by_output = {}
    for register in new.registers.values():
        for pin in register.cell.outputs:
            net = new.netlist.instances[register.inst].pins.get(pin)
            if net:
                register_by_output[net] = register
    queue = list(endpoints)
    seen_endpoints = set(name for name, _ in patch.endpoints)
    while queue:
        name, net = queue.pop(0)
        if name in seen_endpoints:
            continue
        seen_endpoints.add(name)
        patch.endpoints.append((name, net))
        reached = set()
        reached_cells = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in reached:
                continue
            reached.add(current)
            kind = kinds.get(current)
            if kind is None:
                kind = classify(current, new, new_values, candidates, choose, register_by_output,
                                new_register_keys, patch, mask, name)
                kinds[current] = kind
            if kind == "flop" and follow_flops:
                register = register_by_output[current]
                data = new.netlist.instances[register.inst].pins.get("D")
                queue.append(("reg:" + register.key, data))
            elif kind == "cell":
                instance = new.netlist.instances[new.drivers[current][0]]
                reached_cells.add(instance.name)
                cell = new.cell_of(instance)
                idle = insensitive_pins(new, instance, new_values, mask) if prune else set()
                for pin in (cell.inputs if cell else ["A"]):
                    if pin in idle:
                        patch.tied.add((instance.name, pin))
                    elif instance.pins.get(pin):
                        stack.append(instance.pins[pin])
        patch.cone_sizes[name] = len(reached_cells)
        if len(patch.cells) > limit:
            raise SystemExit("error: the patch logic passed %d cells at %s; the change is too large for "
                             "a metal-only patch" % (limit, name))
    return patch


def classify(net, new, values, candidates, choose, register_by_output, new_register_keys, patch, mask, endpoint):
    value = values.get(net, 0)
    driver = new.drivers.get(net)
    tie = None
    if driver and driver[0] != "port":
        tie_cell = new.cell_of(new.netlist.instances[driver[0]])
        tie = tie_cell is not None and tie_cell.kind == "comb" and not tie_cell.inputs
    # Only a tie or a literal is taken as a constant: a net that merely stayed constant in the patterns
    # may still switch under a condition that they missed.
    if net in CONSTANTS or tie:
        patch.constants[net] = 1 if value == mask else 0
        return "constant"
    found = candidates.find(value)
    if found:
        patch.cuts[net] = choose(found, endpoint)
        return "cut"
    if driver is None or driver[0] == "port":
        raise SystemExit("error: net %s of the new netlist has no driver that the shipped netlist matches" % net)
    register = register_by_output.get(net)
    if register is not None:
        if register.key not in new_register_keys:
            raise SystemExit("error: register %s is in both netlists but its output %s matches no shipped net"
                             % (register.inst, net))
        pins = new.netlist.instances[register.inst].pins
        if any(pins.get(pin) for pin in register.async_pins):
            raise SystemExit("error: new register %s has an asynchronous set or reset, which no spare flop has"
                             % register.inst)
        patch.flops[net] = register
        return "flop"
    instance = new.netlist.instances[driver[0]]
    cell = new.cell_of(instance)
    if cell is not None and cell.kind != "comb":
        raise SystemExit("error: net %s comes from %s (%s), which the shipped netlist does not match"
                         % (net, instance.name, cell.name))
    if instance.name not in patch.cells:
        patch.cells.append(instance.name)
    return "cell"


def write_logic(sections, outputs, new, path):
    """The patch as a module of plain expressions, for synthesis onto the spare types.

    sections: list of Patch, each with wires of its own, since a cofactor gives the same net of the new
    netlist another value. outputs: list of (name, expression), where an expression is ("net", section,
    net), (operator, inverted, old net, section, net) for a term joined with a replaced net's old logic, or
    ("mux", register key, level, section, net, old net) for a new register's cofactor.
    """
    ports = []
    lines = []
    cut_ports = {}
    flop_ports = {}
    names = []

    def cut_port(shipped_net):
        if shipped_net not in cut_ports:
            cut_ports[shipped_net] = "c%d" % len(cut_ports)
            ports.append(("input", cut_ports[shipped_net]))
        return cut_ports[shipped_net]

    def flop_port(key):
        if key not in flop_ports:
            flop_ports[key] = "q%d" % len(flop_ports)
            ports.append(("input", flop_ports[key]))
        return flop_ports[key]

    wires = []
    for index, patch in enumerate(sections):
        table = {}
        wires.append(table)

        def wire(net, table=table, index=index):
            if net not in table:
                table[net] = "s%d_%d" % (index, len(table))
                names.append(table[net])
            return table[net]

        for net, (shipped_net, inverted) in sorted(patch.cuts.items()):
            lines.append("  assign %s = %s%s;" % (wire(net), "~" if inverted else "", cut_port(shipped_net)))
        for net, register in sorted(patch.flops.items()):
            lines.append("  assign %s = %s;" % (wire(net), flop_port(register.key)))
        for net, value in sorted(patch.constants.items()):
            lines.append("  assign %s = 1'b%d;" % (wire(net), value))
        needed = set(net for _, net in patch.endpoints)
        for name in patch.cells:
            instance = new.netlist.instances[name]
            cell = new.cell_of(instance)
            needed.update(instance.pins[pin] for pin in (cell.inputs if cell else ["A"])
                          if instance.pins.get(pin) and (name, pin) not in patch.tied)
        for name in patch.cells:
            instance = new.netlist.instances[name]
            cell = new.cell_of(instance)
            if cell is None:
                lines.append("  assign %s = %s;" % (wire(instance.pins["Y"]), wire(instance.pins["A"])))
                continue
            pin_names = {pin: wire(instance.pins[pin]) if instance.pins.get(pin) and (name, pin) not in patch.tied
                         else "1'b0" for pin in cell.inputs}
            for pin, function in sorted(cell.functions.items()):
                net = instance.pins.get(pin)
                if net and net in needed:
                    tree = liberty.parse_function(function)
                    lines.append("  assign %s = %s;" % (wire(net), liberty.to_verilog(tree, pin_names)))
        for _, net in patch.endpoints:
            wire(net)
    output_ports = {}
    for name, expression in outputs:
        output_ports[name] = "o%d" % len(output_ports)
        ports.append(("output", output_ports[name]))
        kind = expression[0]
        if kind == "net":
            value = wires[expression[1]][expression[2]]
        elif kind == "mux":
            _, key, level, section, net, old = expression
            select = flop_port(key)
            value = "%s%s ? %s : %s" % ("" if level else "~", select, wires[section][net], cut_port("old:" + old))
        else:
            operator, inverted, old, section, net = expression
            symbol = {"or": "|", "and": "&", "xor": "^"}[operator]
            value = "%s %s %s%s" % (cut_port("old:" + old), symbol, "~" if inverted else "", wires[section][net])
        lines.append("  assign %s = %s;" % (output_ports[name], value))
    text = ["module metal_patch (%s);" % ", ".join(port for _, port in ports)]
    text += ["  %s %s;" % (direction, port) for direction, port in ports]
    if names:
        text.append("  wire %s;" % ", ".join(names))
    text += lines
    text.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(text) + "\n")
    return {"cuts": {port: net for net, port in cut_ports.items()},
            "flops": {port: key for key, port in flop_ports.items()},
            "outputs": {port: name for name, port in output_ports.items()}}

import hashlib
import random
import re

import liberty
from netlist import CONSTANTS, base_pin

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


class Patterns:
    """Random values for every free variable, drawn from its name alone so that two netlists agree."""

    def __init__(self, words, seed):
        self.block = words * 64
        self.width = self.block * 4
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.cache = {}
        self.groups = {}

    def draw(self, key):
        digest = hashlib.sha256(("%d:%s" % (self.seed, key)).encode()).digest()
        return random.Random(digest).getrandbits

    def group_modes(self, group):
        if group not in self.groups:
            draw = self.draw("group:" + group)
            first, second = draw(self.width), draw(self.width)
            self.groups[group] = (first & second, first & ~second & self.mask)
        return self.groups[group]

    def value(self, key):
        if key in self.cache:
            return self.cache[key]
        draw = self.draw(key)
        size = self.block
        # Two blocks are even, one is mostly 0 and one mostly 1, so that wide products and sums both
        # switch.
        even = draw(size) | draw(size) << size
        low = draw(size) & draw(size) & draw(size)
        high = draw(size) | draw(size) | draw(size)
        value = even | low << 2 * size | high << 3 * size
        # In a quarter of the patterns a bus holds a value under 16, and in another quarter its
        # complement, so that decodes of small constants (register addresses, states) are met often.
        match = BUS_BIT.match(key)
        group, bit = (match.group(1), int(match.group(2))) if match else (key, 0)
        small, complement = self.group_modes(group)
        small_bits = self.draw("small:%s:%d" % (group, bit % 4))(self.width) if bit < 4 else 0
        value = (value & ~(small | complement) & self.mask) | (small_bits & small) | (~small_bits & complement)
        self.cache[key] = value & self.mask
        return self.cache[key]


BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


class Register:
    __slots__ = ("inst", "key", "cell", "positive", "state_names", "data_pins", "clock_pins", "async_pins")


class Design:
    def __init__(self, netlist, cells, hold=(), clock_ports=(), register_keys=None):
        self.netlist = netlist
        self.cells = cells
        self.hold = dict(hold)
        self.register_keys = register_keys or {}
        self.drivers = {}
        self.loads = {}
        self.registers = {}
        self.sources = {}
        self.comb = []
        self.clock_nets = set()
        self.build()

    # CONNECTIVITY

    def cell_of(self, instance):
        if instance.master == "assign":
            return None
        cell = self.cells.get(instance.master)
        if cell is None:
            raise SystemExit("error: no Liberty model for %s (%s)" % (instance.master, instance.name))
        return cell

    def direction(self, instance, pin):
        if instance.master == "assign":
            return "output" if pin == "Y" else "input"
        return self.cell_of(instance).directions.get(base_pin(pin))

    def build(self):
        for port_bit in self.netlist.port_bits("input"):
            self.drivers[port_bit] = ("port", port_bit)
        for port_bit in self.netlist.port_bits("output"):
            self.loads.setdefault(port_bit, []).append(("port", port_bit))
        for instance in self.netlist.instances.values():
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                direction = self.direction(instance, pin)
                if direction == "output":
                    if net in self.drivers and net not in CONSTANTS:
                        raise SystemExit("error: net %s has two drivers (%s/%s, %s/%s)"
                                         % (net, self.drivers[net][0], self.drivers[net][1], instance.name, pin))
                    self.drivers[net] = (instance.name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance.name, pin))
                else:
                    raise SystemExit("error: pin %s of %s is not in its Liberty model" % (pin, instance.master))
        for instance in self.netlist.instances.values():
            cell = self.cell_of(instance)
            if cell is None or cell.kind == "comb":
                self.comb.append(instance)
            elif cell.kind == "ff":
                self.add_register(instance, cell)
        self.find_clock_nets()

    def add_register(self, instance, cell):
        register = Register()
        register.inst = instance.name
        register.key = self.register_keys.get(instance.name, register_key(instance.name))
        register.cell = cell
        register.state_names = cell.state
        tree = liberty.parse_function(cell.next_state)
        names = liberty.expression_variables(tree)
        clock_names = liberty.expression_variables(liberty.parse_function(cell.clocked_on))
        data = [pin for pin in ("D",) if pin in names] or sorted(names)
        zero = {name: 0 for name in names}
        high = liberty.evaluate(tree, dict(zero, **{data[0]: 1}), 1)
        low = liberty.evaluate(tree, dict(zero, **{data[0]: 0}), 1)
        if (high, low) not in ((1, 0), (0, 1)):
            raise SystemExit("error: cannot tell the polarity of %s" % cell.name)
        register.positive = high == 1
        register.data_pins = sorted(names)
        register.clock_pins = sorted(clock_names)
        register.async_pins = [pin for pin in cell.inputs if pin not in names and pin not in clock_names]
        self.registers[instance.name] = register

    def find_clock_nets(self):
        pending = []
        for instance in self.netlist.instances.values():
            cell = self.cell_of(instance)
            if cell is None:
                continue
            clock_pins = set(cell.clocks)
            if cell.kind in ("ff", "latch") and cell.clocked_on:
                clock_pins |= liberty.expression_variables(liberty.parse_function(cell.clocked_on))
            for pin in clock_pins:
                net = instance.pins.get(pin)
                if net:
                    pending.append(net)
        while pending:
            net = pending.pop()
            if net in self.clock_nets or net in CONSTANTS:
                continue
            self.clock_nets.add(net)
            driver = self.drivers.get(net)
            if not driver or driver[0] == "port":
                continue
            instance = self.netlist.instances[driver[0]]
            cell = self.cell_of(instance)
            if cell is None or (cell.kind == "comb" and len(cell.inputs) == 1):
                pending.extend(instance.pins[pin] for pin in (["A"] if cell is None else cell.inputs)
                               if instance.pins.get(pin))
            elif cell.kind == "icg":
                pending.extend(instance.pins[pin] for pin in cell.clocks if instance.pins.get(pin))

    def clock_source(self, net):
        """The port or clock gate that a clock net comes from, through buffers and inverters."""
        while True:
            driver = self.drivers.get(net)
            if not driver:
                return ("undriven", net)
            if driver[0] == "port":
                return ("port", driver[1])
            instance = self.netlist.instances[driver[0]]
            cell = self.cell_of(instance)
            if cell is not None and cell.kind == "comb" and len(cell.inputs) == 1:
                net = instance.pins.get(cell.inputs[0])
            elif cell is None:
                net = instance.pins.get("A")
            else:
                return (cell.kind, instance.name)

    # SIMULATION

    def simulate(self, patterns, overrides=None):
        mask = patterns.mask
        overrides = overrides or {}
        values = {"1'b0": 0, "1'b1": mask}
        for port_bit in self.netlist.port_bits("input"):
            base = port_bit.split("[", 1)[0]
            if port_bit in self.hold or base in self.hold:
                values[port_bit] = mask if self.hold.get(port_bit, self.hold.get(base)) else 0
            else:
                values[port_bit] = patterns.value("in:" + port_bit)
        for instance in self.netlist.instances.values():
            cell = self.cell_of(instance)
            if cell is None or cell.kind == "comb":
                continue
            if cell.kind == "ff":
                register = self.registers[instance.name]
                state = overrides.get("reg:" + register.key)
                if state is None:
                    state = patterns.value("reg:" + register.key)
                first = state if register.positive else state ^ mask
                state_values = {register.state_names[0]: first, register.state_names[1]: first ^ mask}
                for pin, function in cell.functions.items():
                    net = instance.pins.get(pin)
                    if net:
                        values[net] = evaluate_cached(function, state_values, mask)
            else:
                for pin in cell.outputs:
                    net = instance.pins.get(pin)
                    if net:
                        values[net] = patterns.value("%s:%s/%s" % (cell.kind, instance.name, pin))
            if cell.kind == "macro":
                for pin, net in instance.pins.items():
                    if net and cell.directions.get(base_pin(pin)) == "output":
                        values[net] = patterns.value("macro:%s/%s" % (instance.name, pin))
        order = self.order_combinational(values)
        self.order = order
        self.position = {instance.name: index for index, instance in enumerate(order)}
        for instance in order:
            cell = self.cell_of(instance)
            if cell is None:
                values[instance.pins["Y"]] = self.pin_value(values, instance, "A", patterns)
                continue
            inputs = {pin: self.pin_value(values, instance, pin, patterns) for pin in cell.inputs}
            for pin, function in cell.functions.items():
                net = instance.pins.get(pin)
                if net and net not in CONSTANTS:
                    values[net] = evaluate_cached(function, inputs, mask)
        for net in self.loads:
            if net not in values:
                values[net] = patterns.value("undriven:" + net)
        self.values = values
        return values

    def pin_value(self, values, instance, pin, patterns):
        net = instance.pins.get(pin)
        if net is None:
            return patterns.value("open:%s/%s" % (instance.name, pin))
        if net not in values:
            values[net] = patterns.value("undriven:" + net)
        return values[net]

    def order_combinational(self, known):
        driven_by = {}
        for instance in self.comb:
            for pin, net in instance.pins.items():
                if net and self.direction(instance, pin) == "output":
                    driven_by[net] = instance
        state = {}
        order = []
        for instance in self.comb:
            if instance.name in state:
                continue
            stack = [(instance, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    state[current.name] = 2
                    order.append(current)
                    continue
                if state.get(current.name) == 2:
                    continue
                if state.get(current.name) == 1:
                    continue
                state[current.name] = 1
                stack.append((current, True))
                for pin, net in current.pins.items():
                    if net is None or self.direction(current, pin) != "input":
                        continue
                    upstream = driven_by.get(net)
                    if upstream is None:
                        continue
                    mark = state.get(upstream.name)
                    if mark == 1:
                        raise SystemExit("error: combinational loop through %s" % upstream.name)
                    if mark is None:
                        stack.append((upstream, False))
        return order

    def evaluate_instance(self, instance, get, mask):
        cell = self.cell_of(instance)
        if cell is None:
            return {instance.pins["Y"]: get(instance.pins["A"])}
        inputs = {pin: get(instance.pins[pin]) if instance.pins.get(pin) else 0 for pin in cell.inputs}
        return {instance.pins[pin]: evaluate_cached(function, inputs, mask)
                for pin, function in cell.functions.items() if instance.pins.get(pin)}

    def endpoint_readers(self, skip_ports=()):
        """For each net, the endpoints whose value it enters directly."""
        readers = {}
        for register in self.registers.values():
            instance = self.netlist.instances[register.inst]
            for pin in register.data_pins:
                if instance.pins.get(pin):
                    readers.setdefault(instance.pins[pin], set()).add("reg:" + register.key)
            for pin in register.async_pins:
                if instance.pins.get(pin):
                    readers.setdefault(instance.pins[pin], set()).add("async:%s/%s" % (register.key, pin))
        for port_bit in self.netlist.port_bits("output"):
            if port_bit.split("[", 1)[0] not in skip_ports:
                readers.setdefault(port_bit, set()).add("out:" + port_bit)
        for instance in self.netlist.instances.values():
            cell = self.cell_of(instance)
            if cell is None or cell.kind != "macro":
                continue
            for pin, net in instance.pins.items():
                if cell.directions.get(base_pin(pin)) == "input" and base_pin(pin) not in cell.clocks:
                    readers.setdefault(net, set()).add("macro:%s/%s" % (instance.name, pin))
        return readers

    def endpoint_value(self, name, get, mask):
        kind, _, rest = name.partition(":")
        if kind == "reg":
            register = self.register_by_key()[rest]
            instance = self.netlist.instances[register.inst]
            inputs = {pin: get(instance.pins[pin]) if instance.pins.get(pin) else 0 for pin in register.data_pins}
            value = evaluate_cached(register.cell.next_state, inputs, mask)
            return value if register.positive else value ^ mask
        if kind == "out":
            return get(rest)
        inst, _, pin = rest.rpartition("/")
        if kind == "async":
            inst = self.register_by_key()[inst].inst
        return get(self.netlist.instances[inst].pins[pin])

    def register_by_key(self):
        if not hasattr(self, "keys"):
            self.keys = {register.key: register for register in self.registers.values()}
        return self.keys

    # ENDPOINTS

    def endpoints(self, values, mask, skip_ports=()):
        """Next state of every register, every output port and every macro input, by a name shared
        between netlists."""
        result = {}
        for register in self.registers.values():
            instance = self.netlist.instances[register.inst]
            inputs = {pin: values.get(instance.pins.get(pin), 0) for pin in register.data_pins}
            next_state = evaluate_cached(register.cell.next_state, inputs, mask)
            if not register.positive:
                next_state ^= mask
            result["reg:" + register.key] = next_state
            for pin in register.async_pins:
                net = instance.pins.get(pin)
                result["async:%s/%s" % (register.key, pin)] = values.get(net, 0) if net else None
        for port_bit in self.netlist.port_bits("output"):
            if port_bit.split("[", 1)[0] in skip_ports:
                continue
            result["out:" + port_bit] = values.get(port_bit, 0)
        for instance in self.netlist.instances.values():
            cell = self.cell_of(instance)
            if cell is None or cell.kind != "macro":
                continue
            for pin, net in instance.pins.items():
                if cell.directions.get(base_pin(pin)) == "input" and base_pin(pin) not in cell.clocks:
                    result["macro:%s/%s" % (instance.name, pin)] = values.get(net, 0)
        return result


FUNCTION_CACHE = {}


def evaluate_cached(function, inputs, mask):
    compiled = FUNCTION_CACHE.get(function)
    if compiled is None:
        tree = liberty.parse_function(function)
        names = sorted(liberty.expression_variables(tree))
        body = liberty.to_python(tree, {name: "v[%r]" % name for name in names})
        compiled = eval("lambda v, M: " + body)
        FUNCTION_CACHE[function] = compiled
    return compiled(inputs, mask)
